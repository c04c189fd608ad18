# the clock tree paths of a partition's clock pin in its view of a corner, to
# the earliest and the latest register inside, at an input slew
proc view_insertion {master pin corner slew} {
  set path [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) "*/${master}_*.lib"]
  if {$path eq ""} {
    utl::error FLW 941 "no $corner view of $master"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set body [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {$start < 0 || ![regexp "timing_type : $type;\\s*cell_rise\\((\\w+)\\) .\\s*values\\(\"(\[^\"\]+)\"" $body -> template values]
        || ![regexp "lu_table_template\\($template\\) .\[^\}\]*index_1\\(\"(\[^\"\]+)\"" $text -> index]} {
      utl::error FLW 942 "no $type for $master/$pin in $path"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    set last [expr {[llength $slews] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $slews $i [expr {$i + 1}]] low high
    lassign [lrange $delays $i [expr {$i + 1}]] early late
    lappend times [expr {$early + ($late - $early) * ($slew - $low) / ($high - $low)}]
  }
  return $times
}

# midway arrival of a clock's rising edge at a pin, at a corner
proc midway_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 943 "no rising $clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

# the registers' mean arrival from a partition's clock pin at a corner and
# an input slew. The view's clock tree paths end at the earliest and the
# latest sink inside, whose midpoint can lie far from the registers' mean:
# 13 ps after it in release 1.3, where an SRAM clock stood late. The
# partition writes the mean beside its view with the slew at which it was
# taken (tools/write_abstract.tcl); the view's midpoint gives how the
# insertion changes from that slew to the pin's.
proc partition_mean {master pin corner slew} {
  set path [lsearch -inline -glob $::env(PARTITION_CLOCK_MEANS) "*/${master}_${corner}_clock_means.tcl"]
  if {$path eq "" || ![file exists $path]} {
    utl::error FLW 946 "no register mean of $master at the $corner corner"
  }
  source $path
  if {![dict exists $clock_means $pin]} {
    utl::error FLW 947 "no register mean of $master/$pin in $path"
  }
  lassign [dict get $clock_means $pin] mean mean_slew
  set midpoint [expr {[tcl::mathop::+ {*}[view_insertion $master $pin $corner $slew]] / 2.0}]
  set reference [expr {[tcl::mathop::+ {*}[view_insertion $master $pin $corner $mean_slew]] / 2.0}]
  expr {$mean + $midpoint - $reference}
}

# The partition's registers against the strip's mean, at the slow and the
# fast corner.
proc partition_offset {pin clock means} {
  set inst [get_cells -of_objects [get_pins $pin]]
  set master [get_property $inst ref_name]
  set offsets {}
  foreach corner {slow fast} side {max min} {
    set slew [get_property [get_pins $pin] slew_${side}_rise]
    set inside [partition_mean $master [get_name [get_pins $pin]] $corner $slew]
    lappend offsets [expr {[midway_arrival $pin $clock $corner] + $inside - [dict get $means $corner]}]
  }
  return $offsets
}


# The port delays are kept as the constraints set them, so that the budget
# scripts can tell the outside delay from the slack at each port.
namespace eval ::port_delays {
  variable applied [dict create]
}

proc ::port_delays::record {command arguments} {
  variable applied
  set sides {}
  set positional {}
  set clock ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -max - -min { lappend sides [string range $word 1 end] }
      -clock { set clock [lindex $arguments [incr index]] }
      -reference_pin { incr index }
      -rise - -fall - -add_delay - -clock_fall - -level_sensitive - -network_latency_included -
      -source_latency_included {}
      default { lappend positional $word }
    }
  }
  if {[llength $positional] != 2} {
    fail "$command with arguments that this script does not read: $arguments"
  }
  lassign $positional delay objects
  if {$sides eq {}} {
    set sides {max min}
  }
  foreach port [get_ports $objects] {
    foreach side $sides {
      dict set applied [get_name $port] $side $delay
    }
    dict set applied [get_name $port] clock $clock
  }
}

foreach command {set_input_delay set_output_delay} {
  rename $command ::port_delays::$command
  proc $command {args} [format {
    ::port_delays::record %1$s $args
    uplevel 1 [list ::port_delays::%1$s {*}$args]
  } $command]
}

source [file join [file dirname [info script]] load_design.tcl]
set mode [setting CHECK_MODE]

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return none
  }
  format %.1f $value
}

# An input is timed at its loads and an output at the port, as flat timing
# times them in the top: every path through either passes the port. A port's
# net has the port's name in a Verilog netlist.
proc port_slack {port side} {
  if {[get_property $port direction] ne "input"} {
    return [slack_text [get_property $port slack_$side]]
  }
  set net [get_nets -quiet [get_name $port]]
  if {$net eq ""} {
    fail "no net of the port [get_name $port]"
  }
  set slacks {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set value [slack_text [get_property $load slack_$side]]
    if {$value ne "none"} {
      lappend slacks $value
    }
  }
  if {$slacks eq {}} {
    return none
  }
  tcl::mathfunc::min {*}$slacks
}

# slack and delay of every port
set clock_ports [lmap clock [all_clocks] {get_name $clock}]
set table [open [file join $output ports_${mode}_$corner.tsv] w]
puts $table "port\tdirection\tclock\tdelay_max_ps\tdelay_min_ps\tsetup_ps\thold_ps"
set count 0
set unconstrained {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_name $port}]] {
  if {$port in $clock_ports} continue
  if {![dict exists $::port_delays::applied $port max] || ![dict exists $::port_delays::applied $port min]} {
    lappend unconstrained $port
    continue
  }
  set object [get_ports $port]
  set delays [dict get $::port_delays::applied $port]
  puts $table [join [list $port [get_property $object direction] [dict get $delays clock] \
    [dict get $delays max] [dict get $delays min] [port_slack $object max] [port_slack $object min]] \t]
  incr count
}
close $table
if {$unconstrained ne {}} {
  fail "[llength $unconstrained] ports lack a port delay, among them [lrange $unconstrained 0 4]"
}
if {$count == 0} {
  fail "$top shows no ports"
}

report "ports: $count, each with its delays and slack in ports_${mode}_$corner.tsv"
report [format "partition_%s_%s_%s  setup %s ps, hold %s ps" $top $mode $corner \
  [slack_text [worst_slack -max]] [slack_text [worst_slack -min]]]
report PASS

# The layout's constraints (flow/sru_top/layout_constraints.tcl) find the net
# of an output port with get_nets -of_objects, which the layout's timer takes
# for a port and the stand-alone timer refuses ("unsupported object type
# Port"). In a netlist the net of a port bears the port's name, so here a port
# given to get_nets -of_objects is looked up by that name. Any other error
# stands.
rename get_nets timer_get_nets
proc get_nets {args} {
  if {![catch [linsert $args 0 timer_get_nets] nets]} {
    return $nets
  }
  set at [lsearch -exact $args -of_objects]
  if {$at < 0 || ![string match "*unsupported object type Port*" $nets]} {
    error $nets
  }
  set names {}
  foreach port [lindex $args [expr {$at + 1}]] {
    lappend names [get_full_name $port]
  }
  return [eval [linsert [lreplace $args $at [expr {$at + 1}]] 0 timer_get_nets] [list $names]]
}

source [file join [file dirname [info script]] load_design.tcl]

report_worst -min hold

# hold cells by the repair's instance names
set pattern [setting TRACE_HOLD_NAMES {^hold[0-9]+$}]
set hold_cells [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp $pattern $name]} continue
  set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    fail "$name ([get_property $cell ref_name]) is no buffer"
  }
  dict set hold_cells $name [list [get_full_name $inputs] [get_full_name $outputs] [get_property $cell ref_name]]
}
if {![dict size $hold_cells]} {
  fail "no instance matches $pattern"
}
report "[dict size $hold_cells] hold cells"

# Hold cells in series, each driving only the next, share every path, so
# one search serves the whole run of them.
set next [dict create]
set after [dict create]
dict for {cell pins} $hold_cells {
  set net [get_nets -of_objects [get_pins [lindex $pins 1]]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1 || [get_ports -quiet -of_objects $net] ne ""} continue
  set load [get_full_name $loads]
  set other [file dirname $load]
  if {[dict exists $hold_cells $other] && [lindex [dict get $hold_cells $other] 0] eq $load} {
    dict set next $cell $other
    dict set after $other $cell
  }
}

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return none
  }
  format %.2f $value
}

# The delay of each hold cell on a path is its input-to-output arc, as the
# path has it. The wires on either side stay in the path's delay.
proc path_row {path} {
  set points [get_property $path points]
  set pins [lmap point $points {get_full_name [get_property $point pin]}]
  set arrivals [lmap point $points {get_property $point arrival}]
  set cells {}
  set delays {}
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    set cell [file dirname $pin]
    if {$cell eq "." || ![dict exists $::hold_cells $cell]} continue
    if {$pin ne [lindex [dict get $::hold_cells $cell] 1]
        || [lindex $pins $index-1] ne [lindex [dict get $::hold_cells $cell] 0]} continue
    lappend cells $cell
    lappend delays [expr {[lindex $arrivals $index] - [lindex $arrivals $index-1]}]
  }
  set total [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] : 0.0}]
  set slack [expr {[$path slack] * 1e12}]

  # The launch is a register's output, a partition pin or a port. The clock
  # of a register or a partition is read at its clock pin once the path is
  # done with, and a port's launch time is its own.
  set launch [lindex $pins 0]
  set instance [file dirname $launch]
  set clock [get_name [$path target_clk]]
  if {$instance eq "."} {
    set launch_clock [lindex $arrivals 0]
  } elseif {[string match partition* $instance]} {
    set launch_clock $instance/[get_name [get_property $path startpoint_clock]]
  } else {
    set launch_clock $instance/CLK
  }
  set output [expr {[llength $pins] > 1 ? [lindex $pins 1] : "-"}]
  set capture [get_full_name [$path pin]]
  set arrival [expr {[$path data_arrival_time] * 1e12}]
  set capture_clock [expr {[$path target_clk_delay] * 1e12}]
  set required [expr {[$path data_required_time] * 1e12}]
  list $cells $delays [list [ps $slack] [llength $cells] [ps $total] [ps [expr {$slack - $total}]] \
    $launch $output $capture $clock $launch_clock [ps $capture_clock] [ps $arrival] [ps $required] \
    [ps [expr {[$path margin] * 1e12}]]]
}

# A clock pin's early arrival, its arrival midway between early and late,
# and the cell that drives it, its tree's leaf. The midway arrivals give the
# skew without the derates.
proc clock_pin {pin} {
  if {[string is double -strict $pin]} {
    return [list [ps $pin] none -]
  }
  set found [get_pins -quiet $pin]
  if {$found eq ""} {
    fail "no clock pin $pin"
  }
  set net [get_nets -of_objects $found]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set leaf [expr {$driver eq "" ? [get_full_name [get_ports -of_objects $net]] : [file dirname [get_full_name $driver]]}]
  set early [get_property $found arrival_min_rise]
  list [ps $early] [ps [expr {($early + [get_property $found arrival_max_rise]) / 2}]] $leaf
}

proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay min] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set rows [dict create]
set searched 0
set untimed 0
dict for {first pins} $hold_cells {
  if {[dict exists $after $first]} continue
  set run [list $first]
  while {[dict exists $next [lindex $run end]]} {
    lappend run [dict get $next [lindex $run end]]
  }
  set path [worst_path -through [get_pins [lindex $pins 1]] -group_path_count 1]
  incr searched
  if {$path eq ""} {
    foreach cell $run {
      dict set rows $cell [list none none 0 none none - - - - none none - none none none none none -]
      incr untimed
    }
    continue
  }
  lassign [path_row $path] cells delays row
  foreach cell $run {
    set index [lsearch -exact $cells $cell]
    if {$index < 0} {
      fail "the worst path through $first misses $cell, which follows it"
    }
    dict set rows $cell [list [ps [lindex $delays $index]] {*}$row]
  }
  set launch_clock [clock_pin [lindex $row 8]]
  set capture [file dirname [lindex $row 6]]
  if {$capture eq "."} {
    set capture_clock {none none -}
  } elseif {[string match partition* $capture]} {
    set capture_clock [clock_pin $capture/[lindex $row 7]]
  } else {
    set capture_clock [clock_pin $capture/CLK]
  }
  foreach cell $run {
    dict set rows $cell [list {*}[lreplace [dict get $rows $cell] 9 9 {*}$launch_clock] {*}[lrange $capture_clock 1 2]]
  }
}
if {[dict size $rows] != [dict size $hold_cells]} {
  fail "[expr {[dict size $hold_cells] - [dict size $rows]}] hold cells lie in a loop of hold cells"
}
report "$searched searches for [dict size $rows] hold cells, [expr {[dict size $hold_cells] - $untimed}] on a hold path, $untimed on none"

set table [open [file join $output hold.tsv] w]
puts $table [join {cell master delay_ps slack_ps hold_cells hold_delay_ps slack_without_ps launch output capture
  clock launch_clock_ps launch_midway_ps launch_leaf capture_clock_ps arrival_ps required_ps margin_ps
  capture_midway_ps capture_leaf} \t]
dict for {cell pins} $hold_cells {
  puts $table [join [list $cell [lindex $pins 2] {*}[dict get $rows $cell]] \t]
}
close $table
report PASS

source [file join [file dirname [info script]] load_design.tcl]

# Cells listed in TRACE_LVT take the LVT cell of their own footprint before
# timing, to show what their SLVT flavour still buys.
if {[given TRACE_LVT]} {
  set channel [open [readable $::env(TRACE_LVT)]]
  set swapped 0
  foreach name [split [string trim [read $channel]] \n] {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      fail "no cell $name to take LVT"
    }
    set lvt [regsub {_SL$} [get_property $cell ref_name] _L]
    replace_cell $cell [lindex [get_lib_cells */$lvt] 0]
    incr swapped
  }
  close $channel
  report "$swapped cells taken from SLVT to LVT"
}

report_worst -max setup

# The startpoint or endpoint of a path is named by where it lies: a port of
# the level, a partition pin or a register of the strip.
proc place_of {object} {
  set name [get_full_name $object]
  if {[string first / $name] < 0} {
    return "port:[regsub {\[\d+\]$} $name {}]"
  }
  if {[string match partition* $name]} {
    return "partition:[regsub {\[\d+\]$} [lindex [split $name /] end] {}]"
  }
  return "register:[lindex [split $name ./] 0]"
}

proc worst_through {pin} {
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return none
  }
  format %.1f $value
}

# one named path
if {[given TRACE_FROM] && [given TRACE_TO]} {
  set from [get_ports -quiet $::env(TRACE_FROM)]
  if {$from eq ""} {
    set from [get_pins -quiet $::env(TRACE_FROM)]
  }
  set to [get_pins -quiet $::env(TRACE_TO)]
  if {$from eq "" || $to eq ""} {
    fail "no pin or port $::env(TRACE_FROM) or $::env(TRACE_TO)"
  }
  report_checks -from $from -to $to -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > [file join $output path.rpt]
  set path [lindex [find_timing_paths -from $from -to $to -path_delay max] 0]
  if {$path eq ""} {
    fail "no path from $::env(TRACE_FROM) to $::env(TRACE_TO)"
  }
  report "path from $::env(TRACE_FROM) to $::env(TRACE_TO): [ps [get_property $path slack]] ps"
}

# every endpoint with its worst path
if {[setting TRACE_ENDPOINTS 1]} {
  set table [open [file join $output endpoints.tsv] w]
  puts $table "endpoint\tstartpoint\tslack_ps\tend\tstart"
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $table [join [list [get_full_name $end] [get_full_name $start] [ps [get_property $path slack]] \
      [place_of $end] [place_of $start]] \t]
  }
  close $table
}

# Every standard cell gets the slack at its output. An SLVT cell also gets
# the ends of the worst path through it, because those paths are what the
# repair spent the flavour on.
if {[setting TRACE_CELLS 0]} {
  set table [open [file join $output cells.tsv] w]
  puts $table "cell\tmaster\tslack_ps\tstart\tend\tstartpoint\tendpoint"
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} continue
    set pin [lindex [get_pins -quiet -of_objects $cell -filter "direction == output"] 0]
    if {$pin eq ""} continue
    set row [list [get_full_name $cell] $master [ps [get_property $pin slack_max]]]
    set path [expr {[string match *_SL $master] ? [worst_through $pin] : ""}]
    if {$path eq ""} {
      lappend row - - - -
    } else {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set row [lreplace $row 2 2 [ps [get_property $path slack]]]
      lappend row [place_of $start] [place_of $end] [get_full_name $start] [get_full_name $end]
    }
    puts $table [join $row \t]
  }
  close $table
}
report PASS

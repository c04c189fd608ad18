source [file join [file dirname [info script]] load_design.tcl]


proc driver_of {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] > 1} {
    error "net [get_full_name $net] has [llength $drivers] drivers"
  }
  return $drivers
}

# Each chain is walked back from its scan output through buffers, inverters
# and the scan input of each scan flip-flop, until it reaches a scan input
# port. A flip-flop gives its inverted output to the next, so each one counts
# as an inversion.
proc trace {port} {
  global on_chain
  set net [get_nets -of_objects $port]
  set length 0
  set inversions 0
  set clocks [dict create]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {[llength $ports] != 1 || ![string match scan_in* [get_full_name $ports]]} {
        error "it leads back to [get_full_name $net], which no cell and no scan input drives"
      }
      return [list [get_full_name $ports] [dict keys $clocks] $length $inversions]
    }
    set cell [get_cells -of_objects $driver]
    set master [get_lib_cells -of_objects $cell]
    set scan_input [get_pins -quiet [get_full_name $cell]/SI]
    if {$scan_input ne "" && [get_name $driver] eq "QN"} {
      incr length
      incr inversions
      dict set on_chain [get_full_name $cell] [get_full_name $port]
      foreach clock [get_property [get_pins [get_full_name $cell]/CLK] clocks] {
        dict set clocks [get_name $clock] 1
      }
      set net [get_nets -of_objects $scan_input]
    } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      if {[get_property $master is_inverter]} {
        incr inversions
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    } else {
      error "it passes [get_full_name $driver], a [get_name $master], which is neither a scan flip-flop nor a buffer"
    }
  }
}

# chains
set on_chain [dict create]
set table [open [file join $output chains.tsv] w]
puts $table "output\tinput\tclock\tlength\tinversions"
set broken 0
foreach port [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]] {
  if {[catch {trace [get_ports $port]} chain]} {
    report "$port: $chain  miss"
    incr broken
    continue
  }
  lassign $chain input clocks length inversions
  if {[llength $clocks] != 1} {
    report "$port from $input holds flip-flops of [expr {$clocks eq {} ? "no clock" : [join $clocks " and "]}]  miss"
    incr broken
    continue
  }
  puts $table "$port\t$input\t$clocks\t$length\t$inversions"
  report "$port from $input: $length flip-flops on $clocks, $inversions inversions"
}
close $table

# flip-flops left off the chains
set scan_flops 0
set missing {}
foreach cell [get_cells -hierarchical *] {
  if {[get_pins -quiet [get_full_name $cell]/SI] eq "" || [get_property $cell is_hierarchical]} continue
  incr scan_flops
  if {![dict exists $on_chain [get_full_name $cell]]} {
    lappend missing [get_full_name $cell]
  }
}
report "[dict size $on_chain] of $scan_flops scan flip-flops lie on the chains"

# Only the two stages of each synchronizer may stay without a scan input.
set plain 0
set strays {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property $cell is_macro] || [get_property [get_lib_cells -of_objects $cell] is_memory]
      || [get_pins -quiet [get_full_name $cell]/SI] ne ""} continue
  incr plain
  if {![regexp {_sync\.stage_[12]} [get_full_name $cell]]} {
    lappend strays [get_full_name $cell]
  }
}
report "$plain flip-flops have no scan input, [llength $strays] of them outside the synchronizers"
if {$missing ne {}} {
  report "[llength $missing] scan flip-flops lie on no chain, first [lindex $missing 0]  miss"
}
if {$strays ne {}} {
  report "[llength $strays] flip-flops without a scan input lie outside the synchronizers, first [lindex $strays 0]  miss"
}
if {$broken || $missing ne {} || $strays ne {}} {
  report "scan_chains_$top  $broken of [llength [get_ports scan_out*]] chains broken or of mixed clocks, [llength $missing] scan flip-flops on no chain, [llength $strays] flip-flops outside the chains and the synchronizers"
  report FAIL
  exit 1
}
report PASS

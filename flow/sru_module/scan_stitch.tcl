set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_even {items count} {
  set parts {}
  set size [llength $items]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $size / $count}]
    set last [expr {($part + 1) * $size / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

# Flip-flops are sorted west to east into columns of about 4 um. The chain
# runs south through the first column, north through the next and so on, so
# with an even count of columns it starts and ends at the north edge, where
# the scan ports are.
proc chain_order {insts} {
  set placed {}
  foreach inst $insts {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set xs [lmap item $placed {lindex $item 1}]
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set columns [expr {2 * max(1, round($span / 8.0))}]
  set order {}
  set index 0
  foreach column [split_even $placed $columns] {
    set direction [expr {$index % 2 == 0 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $direction -index 2 $column] {
      lappend order [lindex $item 0]
    }
    incr index
  }
  return $order
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "no port $name"
  }
  return [$bterm getNet]
}

proc add_buffer {master name input output location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc remove_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_drivers $input
        odb::dbNet_destroy $input
      }
    }
  }
}

proc port_location {net} {
  set box [[lindex [$net getBTerms] 0] getBBox]
  list [$box xMin] [$box yMin]
}

# scan flip-flops by clock
set members [dict create]
foreach clock {clk ring_clk} {
  dict set members $clock {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    if {[string match SDFH* [get_name [get_lib_cells -of_objects $cell]]]} {
      dict lappend members $clock [sta::sta_to_db_inst $cell]
    }
  }
}

# chains
# Chains 0 to 3 share the core clock's flip-flops in equal parts by column,
# west to east, and chain 4 holds the ring clock's.
set by_x {}
foreach inst [dict get $members clk] {
  lappend by_x [list $inst [lindex [centre $inst] 0]]
}
set chains [lmap part [split_even [lsort -integer -index 1 $by_x] 4] {lmap item $part {lindex $item 0}}]
lappend chains [dict get $members ring_clk]

set chain 0
foreach insts $chains {
  set order [chain_order $insts]
  set input_net [port_net "scan_in\[$chain\]"]
  set output_net [port_net "scan_out\[$chain\]"]

  # The RTL drives the scan outputs low: the tie cells and buffers that did so go.
  remove_drivers $output_net

  set chain_in [odb::dbNet_create $block "scan_chain_${chain}_in"]
  add_buffer $buffer_master "scan_in_buffer_$chain" $input_net $chain_in [port_location $input_net]
  set previous $chain_in
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  add_buffer $buffer_master "scan_out_buffer_$chain" $previous $output_net [port_location $output_net]
  utl::info FLW 922 "scan chain $chain: [llength $order] flip-flops"
  incr chain
}

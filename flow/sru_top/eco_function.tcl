source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)

proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "instance $name of the ECO is not in the database"
  }
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that carries an existing register's, macro's or port's signal.
# A pin without a net gets one of its own.
proc boundary_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      return [$::block findNet $name]
    }
    port {
      set bterm [$::block findBTerm $name]
      return [$bterm getNet]
    }
    pin {
      set iterm [[find_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_[[$iterm getInst] getName]_$pin"]
        $iterm connect $net
      }
      return $net
    }
  }
}

# starting state
global_route -start_incremental
set start_insts [$block getInsts]
set touched {}

# new registers first, since the new cells read them
set new_insts {}
foreach register $eco_registers {
  lassign $register name master_name kind connections clock
  if {$kind eq "new"} {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] [string map {[ \\[ ] \\]} $name]]
    lappend new_insts $inst
    set eco_clock([$inst getName]) $clock
  }
}

# new cells and nets
foreach cell $eco_cells {
  lassign $cell name master_name connections
  foreach connection $connections {
    lassign $connection pin reference
    if {[lindex $reference 0] eq "net" && [$block findNet [lindex $reference 1]] eq "NULL"} {
      odb::dbNet_create $block [lindex $reference 1]
    }
  }
}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set inst [odb::dbInst_create $block [$db findMaster $master_name] "eco[string trim $name _]"]
  lappend new_insts $inst
  foreach connection $connections {
    lassign $connection pin reference
    set net [boundary_net $reference]
    [$inst findITerm $pin] connect $net
    lappend touched $net
  }
}

# inputs of the new and changed registers
foreach register $eco_registers {
  lassign $register name master_name kind connections clock
  set inst [find_inst $name]
  foreach connection $connections {
    lassign $connection pin reference
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend touched $old
    }
    set net [boundary_net $reference]
    $iterm connect $net
    lappend touched $net
  }
}

# placement beside the logic that the new cells join
# Each new cell goes to the mean of the cells on its nets, the existing ones
# fixed, until the positions settle.
foreach inst $new_insts {
  set position($inst) {0 0}
  set neighbours($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend neighbours($inst) [$other getInst]
      }
    }
  }
}
foreach inst $new_insts {
  foreach other $neighbours($inst) {
    if {![info exists position($other)]} {
      set position($other) [inst_center $other]
    }
  }
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach other $neighbours($inst) {
      lassign $position($other) other_x other_y
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
    if {$count > 0} {
      set position($inst) [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $new_insts {
  lassign $position($inst) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# clock of each new register, from the nearest register of its clock
foreach inst $new_insts {
  if {![info exists eco_clock([$inst getName])]} continue
  lassign $eco_clock([$inst getName]) clock_pin peers
  lassign $position($inst) x y
  set best ""
  foreach peer $peers {
    set peer_inst [find_inst $peer]
    lassign [inst_center $peer_inst] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $peer_inst
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm $clock_pin] connect $leaf
  lappend touched $leaf
  utl::info FLW 961 "[$inst getName] clocked by leaf net [$leaf getName] of [$best getName]"
}

# room for the new cells
# Only the filler cells within a few microns of a new cell give way, and the
# existing cells stay where they are while the new ones are legalized.
set margin [expr {[[$block getTech] getLefUnits]}]
set area_x0 [expr {2 ** 31}]
set area_y0 [expr {2 ** 31}]
set area_x1 0
set area_y1 0
foreach inst $new_insts {
  lassign $position($inst) x y
  set area_x0 [expr {min($area_x0, $x - $margin)}]
  set area_y0 [expr {min($area_y0, $y - $margin)}]
  set area_x1 [expr {max($area_x1, $x + $margin)}]
  set area_y1 [expr {max($area_y1, $y + $margin)}]
}
set freed 0
foreach inst $start_insts {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![string match FILLER_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $area_x0 || [$box xMin] > $area_x1 || [$box yMax] < $area_y0 || [$box yMin] > $area_y1} continue
  foreach new $new_insts {
    lassign $position($new) x y
    if {[$box xMax] > $x - $margin && [$box xMin] < $x + $margin && [$box yMax] > $y - $margin && [$box yMin] < $y + $margin} {
      odb::dbInst_destroy $inst
      incr freed
      break
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 962 "[llength $new_insts] cells added, $freed filler cells removed"

# supplies of the new cells
global_connect

# routes of the touched nets
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 963 "[llength $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas

# fill again
filler_placement $::env(FILL_CELLS)
check_placement

# results
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# partitions west to east in module order along the south edge
set block [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sru_module"} continue
  regexp {(\d+)\D*$} [$inst getName] -> index
  lappend partitions [list $index $inst]
}
set partitions [lsort -integer -index 0 $partitions]

foreach entry $partitions {
  lassign $entry index inst
  set x [expr {$::env(SRU_ROW_WEST) + $index * $::env(SRU_PARTITION_PITCH)}]
  place_macro -macro_name [$inst getName] -location [list $x $::env(SRU_ROW_SOUTH)] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# PHY ports join the partition pins straight above them. A port buffer or a
# repair buffer in the strip would take them up and back, so their nets stay
# plain wires.
set_dont_touch [get_nets -of_objects [get_ports {phy_tx_* phy_rx_*}]]

# no rows below the strip
set strip_south [expr {round($::env(SRU_STRIP_SOUTH) * $microns)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $strip_south} {
    odb::dbRow_destroy $row
  }
}

# Channels and the band below the strip take no cells: the channels are
# narrower than the tap distance, and the band carries only partition wiring.
set die [$block getDieArea]
odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $strip_south
puts "[llength $partitions] partitions placed, [llength [$block getRows]] rows in the strip"

# scan flip-flops
source flow/sru_top/scan_swap.tcl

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

# rows of the PHY band and the strip
# The band between the south edge and the partition row holds the PHY ports'
# buffers, each between its port and the partition pin straight above it.
# The partition row and its channels hold no cells: the channels are
# narrower than the tap distance.
set band_north [expr {round(($::env(SRU_ROW_SOUTH) - $::env(SRU_BAND_HALO)) * $microns)}]
set strip_south [expr {round($::env(SRU_STRIP_SOUTH) * $microns)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_north && [$box yMin] < $strip_south} {
    odb::dbRow_destroy $row
  }
}
set die [$block getDieArea]
odb::dbBlockage_create $block [$die xMin] $band_north [$die xMax] $strip_south
puts "[llength $partitions] partitions placed, [llength [$block getRows]] rows in the PHY band and the strip"

# scan flip-flops
source flow/sru_top/scan_swap.tcl

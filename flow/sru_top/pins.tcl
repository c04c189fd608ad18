# PHY ports straight below the partition pins they join
set block [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
foreach port [$block getBTerms] {
  if {![string match phy_* [$port getName]]} continue
  set pins [lmap pin [[$port getNet] getITerms] {
    if {[[[$pin getInst] getMaster] getName] ne "sru_module"} continue
    set pin
  }]
  if {[llength $pins] != 1} {
    error "[$port getName] joins [llength $pins] partition pins"
  }
  lassign [lindex [[lindex $pins 0] getGeometries] 0] layer shape
  set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $microns}]
  set width [expr {([$shape xMax] - [$shape xMin]) / $microns}]
  place_pin -pin_name [$port getName] -layer [$layer getName] -location [list $x 0.1] -pin_size [list $width 0.2] -force_to_die_boundary
}

# clock at the middle of the north edge
set north [expr {[$die yMax] / $microns}]
set middle [expr {[$die xMax] / 2.0 / $microns}]
place_pin -pin_name clk -layer M5 -location [list $middle [expr {$north - 0.1}]] -pin_size {0.024 0.2} -force_to_die_boundary

# fabric in the middle of the north edge, controls beside it
set fabric_half_width 64
set west_fabric [expr {$middle - $fabric_half_width}]
set east_fabric [expr {$middle + $fabric_half_width}]
set_io_pin_constraint -pin_names [get_ports fab_*] -region top:$west_fabric-$east_fabric
set controls [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_io_pin_constraint -pin_names $controls -region top:[expr {$east_fabric + 2}]-[expr {$east_fabric + 20}]

# The chains through the partitions enter partition 0 and leave the last one,
# so their ports stand above the two ends of the row.
set east [expr {[$die xMax] / $microns}]
set_io_pin_constraint -pin_names [get_ports {scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}] -region top:10-30
set_io_pin_constraint -pin_names [get_ports {scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}] \
  -region top:[expr {$east - 30}]-[expr {$east - 10}]

# ring on the strip's west and east edges
set strip_south [expr {[tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]] / $microns}]
set_io_pin_constraint -pin_names [get_ports {ring_clk ring_rst_n ring_in_*}] -region left:$strip_south-$north
set_io_pin_constraint -pin_names [get_ports ring_out_*] -region right:$strip_south-$north

# released places
# Every pin keeps the shape that it has in release 1.1, which the constraints
# above made, so that integration sees the same pins. The shapes are drawn as
# they were, since some are a unit longer on one side of their centre.
proc released_pin {name layer x_low y_low x_high y_high} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 923 "no port $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set corners [lmap value [list $x_low $y_low $x_high $y_high] {ord::microns_to_dbu $value}]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$corners
  $bpin setPlacementStatus FIRM
}

source [file join [file dirname [info script]] pins_released.tcl]

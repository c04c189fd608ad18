source flow/sru_module/scan_stitch.tcl

# inputs left unbuffered
# The stock port buffering leaves out the inputs under case analysis and the
# two resets, which then drive their logic directly. Each input with loads
# and no buffer of its own gets one beside its port.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || $name in $clock_ports} continue
  set iterms [[$port getNet] getITerms]
  if {$iterms eq {}} continue
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set box [$port getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
  insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(SCAN_PORT_BUFFER) -location $location \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# port buffers
# Timing repair removes buffers it finds of no use, port buffers among them,
# and on one layout left ring_rst_n driving its logic directly. Each buffer
# that stands alone between a port and the logic is kept from then on.
set kept 0
set port_buffers [dict create]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
  dict set port_buffers [$port getName] [list $port $inst]
  incr kept
}
puts "$kept port buffers kept"

# PHY port buffers
# The partition row parts the band from the strip, and global placement
# leaves some PHY port buffers in the strip above the row, 100 um from both
# their port and their pin. Each goes to the middle of the band straight
# above its port, where detailed placement makes it legal.
set row_south [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getBBox] yMin
}]]
set band_north [expr {$row_south - round($::env(SRU_BAND_HALO) * [$block getDbUnitsPerMicron])}]
set band_middle [expr {([[$block getCoreArea] yMin] + $band_north) / 2}]
set moved 0
dict for {name entry} $port_buffers {
  if {![string match phy_* $name]} continue
  lassign $entry port inst
  set pin_box [$port getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  $inst setLocation $x $band_middle
  $inst setPlacementStatus PLACED
  incr moved
}
puts "$moved PHY port buffers placed in the band"

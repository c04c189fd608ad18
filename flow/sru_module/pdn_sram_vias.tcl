# SRAM supply vias
# The vias from the SRAMs' M4 supply bars to the M5 straps take the bar's
# whole height of 0.096 um as their M4 pad, four times the layer's minimum
# width, which the deck forbids on M4 (M4.W.3). Each is replaced by one row
# of cuts under a pad of 0.072 um, three times the minimum, on the same bar.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set half_width [ord::microns_to_dbu 0.108]
set half_pad [ord::microns_to_dbu 0.036]
set half_cut [ord::microns_to_dbu 0.012]

set sram_via [odb::dbVia_create $block sram_via4_5_216_72]
odb::dbBox_create $sram_via [$tech findLayer M4] -$half_width -$half_pad $half_width $half_pad
odb::dbBox_create $sram_via [$tech findLayer V4] -$half_width -$half_cut $half_width $half_cut
odb::dbBox_create $sram_via [$tech findLayer M5] -$half_width -$half_pad $half_width $half_pad

set replaced 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![string match via4_5_216_96_* [$via getName]]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $sram_via $x $y $shape
      incr replaced
    }
  }
}
if {$replaced == 0} {
  error "no SRAM supply via found to replace"
}
puts "$replaced SRAM supply vias replaced by [$sram_via getName]"

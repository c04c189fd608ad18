set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# clock
# The clock pin sits on the M5 track nearest the middle of the north edge,
# where the top's tree ends.
set track [expr {round(($width / 2 - 0.012) / 0.048)}]
set clock_x [format %.3f [expr {0.012 + $track * 0.048}]]
place_pin -pin_name clk -layer M5 -location [list $clock_x $height] -pin_size {0.024 0.384} -force_to_die_boundary

# north edge, west of the clock: transmit data, row command and test
set west_end [expr {$clock_x - 0.5}]
set transmit_pins [concat tx_in_valid [bus tx_in_flit 240] tx_row_start [bus tx_row_kind 2] \
  [bus tx_row_mask 8] [bus tx_row_own 8] [bus tx_row_seq 16] tx_row_aligned]
set test_pins [concat rst_n test_mode scan_en [bus scan_in 5] [bus scan_out 5]]
# The transmit group takes 277 pins on one layer, about 20 um of the edge.
set_io_pin_constraint -pin_names $transmit_pins -region top:2-[expr {$west_end - 2.5}] -group -order
set_io_pin_constraint -pin_names $test_pins -region top:[expr {$west_end - 2}]-$west_end -group -order

# north edge, east of the clock: alignment report and receive output
set east_start [expr {$clock_x + 0.5}]
set align_pins [concat rx_align_run rx_align_marker [bus rx_align_mask 8] [bus rx_align_own 8] \
  rx_align_own_valid [bus rx_align_seq 16] rx_align_far_aligned rx_align_missed rx_align_error]
set receive_pins [concat rx_out_valid rx_out_error [bus rx_out_flit 240]]
set_io_pin_constraint -pin_names $align_pins -region top:$east_start-[expr {$east_start + 3}] -group -order
set_io_pin_constraint -pin_names $receive_pins -region top:[expr {$east_start + 3.5}]-[expr {$width - 2}] -group -order

# south edge: transmit beat west, received beat east, under their halves of the logic
set half [expr {$width / 2}]
set_io_pin_constraint -pin_names [concat phy_tx_valid [bus phy_tx_data 128]] -region bottom:2-[expr {$half - 1}] -group -order
set_io_pin_constraint -pin_names [concat phy_rx_valid [bus phy_rx_data 128]] -region bottom:[expr {$half + 1}]-[expr {$width - 2}] -group -order

# west and east edges
# The ring enters and leaves at the same height in the north band, above the
# SRAM columns that take the middle of both edges, so the hop between
# neighbouring partitions runs straight across the channel.
set ring_low [expr {$height - 16}]
set ring_high [expr {$height - 6}]
set_io_pin_constraint -pin_names [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 48]] -region left:$ring_low-$ring_high -group -order
set_io_pin_constraint -pin_names [concat ring_out_valid [bus ring_out_data 48]] -region right:$ring_low-$ring_high -group -order

place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 2

# The pins are final here: fixed, so that the placement stage's own pin
# placement keeps them.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus LOCKED
  }
}

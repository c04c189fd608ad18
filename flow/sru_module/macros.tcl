set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.054
set row_height 0.27

proc memory {path half} {
  set inst [[ord::get_db_block] findInst "$path.$half"]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    utl::error FLW 901 "no fakeregfile_128x64 named $path.$half"
  }
  return [$inst getName]
}

# middle band
# Each pair is stacked as one column centred on the core's height, the word's
# low half below, so that the north and south bands are equal.
set macro_width 8.36
set macro_height 33.6
set middle [expr {($core_bottom + $core_top) / 2}]
set lower_y [expr {$core_bottom + round(($middle - $macro_height - $core_bottom) / $row_height) * $row_height}]
set upper_y [expr {$lower_y + $macro_height}]

# transmit FIFO
# flush with the west edge and mirrored, so that its pins face the logic column
set transmit_low [memory $::env(TRANSMIT_MEMORY) u_low]
set transmit_high [memory $::env(TRANSMIT_MEMORY) u_high]
place_macro -macro_name $transmit_low -location [list $core_left $lower_y] -orientation MY
place_macro -macro_name $transmit_high -location [list $core_left $upper_y] -orientation MY

# skew buffer
# flush with the east edge as drawn, with its pins facing west
set east_x [expr {$core_left + floor(($core_right - $macro_width - $core_left) / $site_width) * $site_width}]
set receive_low [memory $::env(RECEIVE_MEMORY) u_low]
set receive_high [memory $::env(RECEIVE_MEMORY) u_high]
place_macro -macro_name $receive_low -location [list $east_x $lower_y] -orientation R0
place_macro -macro_name $receive_high -location [list $east_x $upper_y] -orientation R0

foreach name [list $transmit_low $transmit_high $receive_low $receive_high] {
  [$block findInst $name] setPlacementStatus FIRM
}

# die and core from the partition's abstract
set block [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sru_module"} continue
  set inst
}]
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / $microns}]
set partition_height [expr {[$master getHeight] / $microns}]
set count [llength $partitions]

# Partition origins lie on a 1.728 um grid in x and an 8.64 um grid in y,
# the least common steps of the sites and of every layer's tracks, so each
# partition's pins fall on the top's tracks.
set track_x 1.728
set track_y 8.64
set pitch [expr {ceil(($partition_width + $::env(SRU_CHANNEL_WIDTH)) / $track_x - 1e-6) * $track_x}]
set channel [expr {$pitch - $partition_width}]
set row_west [expr {ceil($::env(SRU_CHANNEL_WIDTH) / $track_x - 1e-6) * $track_x}]
set row_south [expr {ceil($::env(SRU_SOUTH_GAP) / $track_y - 1e-6) * $track_y}]

set margin $::env(SRU_CORE_MARGIN)
set row_height 0.27
set strip_south [expr {$margin + ceil(($row_south + $partition_height + $::env(SRU_STRIP_HALO) - $margin) / $row_height - 1e-6) * $row_height}]
set die_width [expr {2 * $row_west + ($count - 1) * $pitch + $partition_width}]
set die_height [expr {$strip_south + $::env(SRU_STRIP_HEIGHT) + $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set ::env(SRU_PARTITION_PITCH) [format %.3f $pitch]
set ::env(SRU_ROW_WEST) [format %.3f $row_west]
set ::env(SRU_ROW_SOUTH) [format %.3f $row_south]
set ::env(SRU_STRIP_SOUTH) [format %.3f $strip_south]

puts [format "partition %.3f x %.3f um, %d in the row, channel %.3f um" $partition_width $partition_height $count $channel]
puts [format "die %.3f x %.3f um, strip from y %.3f um" $die_width $die_height $strip_south]

# inputs
set database $::env(IR_DATABASE)
set output $::env(IR_OUTPUT)
set density $::env(IR_POWER_DENSITY)
set supply 0.7
set limits [open signoff/sru_top.limits.toml]
if {![regexp {ir_drop_pct\s*=\s*([0-9.]+)} [read $limits] -> limit_pct]} {
  error "no ir_drop_pct in signoff/sru_top.limits.toml"
}
close $limits
file mkdir $output

# the typical library sets the units that the layer values are given in
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance. Sign-off takes 0.01 kohm/um at
# their minimum width, a sheet resistance of 0.4 ohm, for both.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15

set block [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $microns}]
set die_height [expr {[$die yMax] / $microns}]

# straps of each net on M8 and M9
proc straps {block net layer} {
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

# Bumps stand on a 40 um checkerboard of VDD and VSS, centred on the die.
# Each 16 um pad feeds the M8 and M9 crossings of its own net below it.
set bump_pitch 40.0
set pad 16.0
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set x0 [expr {($die_width - $columns * $bump_pitch) / 2 + $bump_pitch / 2}]
set y0 [expr {($die_height - $rows * $bump_pitch) / 2 + $bump_pitch / 2}]
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
foreach net {VDD VSS} {
  set verticals [straps $block $net M9]
  set horizontals [straps $block $net M8]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      if {(($i + $j) % 2 == 0) != ($net eq "VDD")} continue
      set bump_x [expr {$x0 + $i * $bump_pitch}]
      set bump_y [expr {$y0 + $j * $bump_pitch}]
      dict incr bumps $net
      foreach vertical $verticals {
        set x [expr {([lindex $vertical 0] + [lindex $vertical 2]) / 2.0 / $microns}]
        if {abs($x - $bump_x) > $pad / 2} continue
        foreach horizontal $horizontals {
          set y [expr {([lindex $horizontal 1] + [lindex $horizontal 3]) / 2.0 / $microns}]
          if {abs($y - $bump_y) > $pad / 2} continue
          dict lappend sources $net [list $x $y]
        }
      }
    }
  }
}

# partitions and the strip's cells
set partitions {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sru_module"} {
    lappend partitions $inst
  } elseif {[$master getType] eq "CORE" && [$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend cells $inst
  }
}

# The strip's cells are not placed yet. For this solve alone they are set
# down evenly along the rows, the database is not written back, and each
# draws an equal share of the strip's power.
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]]
set length 0
foreach entry $rows {
  incr length [[[lindex $entry 0] getBBox] dx]
}
set step [expr {double($length) / [llength $cells]}]
set site [[[lindex $rows 0 0] getSite] getWidth]
set position [expr {$step / 2}]
set entry 0
foreach inst $cells {
  while {$position >= [[[lindex $rows $entry 0] getBBox] dx]} {
    set position [expr {$position - [[[lindex $rows $entry 0] getBBox] dx]}]
    incr entry
  }
  set row [lindex $rows $entry 0]
  set box [$row getBBox]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + int($position / $site) * $site}] [$box yMin]
  $inst setPlacementStatus PLACED
  set position [expr {$position + $step}]
}

# Both draw the planning density in W/mm2 over their own area, the strip
# over its rows.
set partition_box [[lindex $partitions 0] getBBox]
set partition_mw [expr {$density * [$partition_box dx] * [$partition_box dy] / $microns / $microns / 1000.0}]
set strip_area 0.0
foreach entry $rows {
  set box [[lindex $entry 0] getBBox]
  set strip_area [expr {$strip_area + [$box dx] * [$box dy] / $microns / $microns}]
}
set strip_mw [expr {$density * $strip_area / 1000.0}]
foreach inst $partitions {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw / 1000.0}]
}
set cell_power [expr {$strip_mw / 1000.0 / [llength $cells]}]
foreach inst $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power $cell_power
}

# solve each net
set report [open $output/ir_floorplan.rpt w]
set worst_pct 0.0
foreach net {VDD VSS} level [list $supply 0.0] {
  set file $output/$net.vsrc
  set handle [open $file w]
  foreach point [dict get $sources $net] {
    puts $handle [format "%.3f, %.3f, 0.2, %.3f" {*}$point $level]
  }
  close $handle
  set_pdnsim_net_voltage -net $net -voltage $level
  analyze_power_grid -net $net -vsrc $file -voltage_file $output/$net.voltage.csv

  set handle [open $output/$net.voltage.csv]
  gets $handle
  set worst 0.0
  while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {abs($voltage - $level)}]
    if {$drop > $worst} { set worst $drop }
  }
  close $handle
  set pct [expr {100.0 * $worst / $supply}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts $report [format "%s  bumps %d  feed points %d  worst drop %.2f mV  %.2f%%" \
    $net [dict get $bumps $net] [llength [dict get $sources $net]] [expr {1000 * $worst}] $pct]
}
puts $report [format "load  %.2f W/mm2, %d partitions at %.2f mW, strip %.2f mW over %d cells" \
  $density [llength $partitions] $partition_mw $strip_mw [llength $cells]]
puts $report [format "limit %.2f%%  result %s" $limit_pct [expr {$worst_pct <= $limit_pct ? "pass" : "fail"}]]
close $report
puts [read [open $output/ir_floorplan.rpt]]

# feed points for sign-off
set handle [open $output/bumps.toml w]
puts $handle "# generated by scripts/ir_floorplan.tcl from the floorplan grid"
puts $handle "\[power\]"
foreach net {VDD VSS} {
  set points [lmap point [dict get $sources $net] { format {["M9", %.3f, %.3f]} {*}$point }]
  puts $handle "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $handle

if {$worst_pct > $limit_pct} {
  error [format "IR drop %.2f%% over the limit of %.2f%%" $worst_pct $limit_pct]
}

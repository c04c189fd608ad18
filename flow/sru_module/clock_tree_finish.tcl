set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer_or_inverter {inst} {
  regexp {^(BUF|INV)x} [[$inst getMaster] getName]
}

# The inversions between a clock net and the port, through buffers and
# inverters alone; -1 where a clock gate, another cell or another port lies
# on the way.
proc inversions_to_port {net port} {
  set count 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer_or_inverter [$driver getInst]]} {
      return -1
    }
    set inst [$driver getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr count
    }
    set net [[$inst findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq $port ? $count : -1}]
}

# late arrival of the clock's rising edge at a pin, at the slow corner
proc late_rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 935 "no rising clock arrival at $pin"
  }
  return $late
}

# leaves of the ungated tree: nets that clock scan registers and reach the
# clock port through buffers alone, not inverted
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
  set clocks_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
      set clocks_register 1
      break
    }
  }
  if {$clocks_register && [inversions_to_port $net clk] == 0} {
    lappend leaves $net
  }
}

# SRAMs onto the register tree
# Each SRAM takes a copy of the leaf buffer that stands nearest to its clock
# pins, driven from the same net as that leaf and placed beside the pins. Its
# two pins would slow the edges of a leaf that they joined.
set index 0
set copies {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin_box [[$inst findITerm rclk] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set nearest ""
  foreach net $leaves {
    lassign [[[driver_of $net] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 932 "no leaf of the ungated tree for [$inst getName]"
  }
  set leaf_buffer [[driver_of $nearest] getInst]

  set macro_box [$inst getBBox]
  set outward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set net [odb::dbNet_create $block "memory_clock_$index"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "memory_clock_buffer_$index"]
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$pin_x + $outward * [ord::microns_to_dbu 3.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $net
  }
  utl::info FLW 933 [format "%s clocked by a copy of %s, which stands %.1f um from its pins" \
    [$inst getName] [$leaf_buffer getName] [ord::dbu_to_microns $nearest_distance]]
  lappend copies [list $buffer [$inst getName]/rclk]
  incr index
}
detailed_placement

# port budgets after the tree
# The constraints are read again with the tree built, so that the port delays
# count from the registers' mean clock arrival; the scan enable stays free, as
# after the floorplan.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock arrival
# Driven from the leaf's parent, a copy reached the SRAM about 40 ps after the
# registers' mean arrival, since that net has to be carried to the SRAM's pin
# edge. Each copy's input climbs the tree through buffers for as long as that
# brings the SRAM's late arrival at the slow corner nearer the registers'
# mean arrival.
set target [mean_clock_arrival clk slow]
foreach copy $copies {
  lassign $copy buffer pin
  set input [$buffer findITerm A]
  set arrival [late_rise_arrival $pin]
  while {1} {
    set net [$input getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    $input disconnect
    $input connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    set higher [late_rise_arrival $pin]
    if {abs($higher - $target) >= abs($arrival - $target)} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      break
    }
    set arrival $higher
  }
  utl::info FLW 934 [format "%s: late clock arrival %.1f ps at the slow corner, registers' mean %.1f ps" \
    $pin $arrival $target]
}

# setup and hold repair
# The platform bars the delay cells with the other weak cells. Hold repair
# takes the RVT ones here: with buffers alone it reaches its cap before the
# paths from the ports, along the chains and into the SRAMs are mended.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing_helper -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement

# tree figures
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns

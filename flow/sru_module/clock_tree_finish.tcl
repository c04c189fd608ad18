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
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 935 "no rising clock arrival at [get_full_name $pin]"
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

source [file join [file dirname [info script]] .. clock_buffer.tcl]

# SRAMs onto the register tree
# Each SRAM clock pin takes a copy of the leaf buffer that stands nearest to
# it, driven from the same net as that leaf and placed beside the pin. A pin
# would slow the edges of a leaf that it joined, and the read and write pins
# exchange data with different registers.
set index 0
set copies {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach pin {rclk wclk} {
    set pin_box [[$inst findITerm $pin] getBBox]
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

    set outward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    set buffer [insert_clock_buffer [$inst findITerm $pin] [$leaf_buffer getMaster] [[$leaf_buffer findITerm A] getNet] \
      memory_clock_$index [expr {$pin_x + $outward * [ord::microns_to_dbu 3.0]}] $pin_y]
    utl::info FLW 933 [format "%s/%s clocked by a copy of %s, which stands %.1f um from it" \
      [$inst getName] $pin [$leaf_buffer getName] [ord::dbu_to_microns $nearest_distance]]
    lappend copies [list $buffer [$inst getName]/$pin]
    incr index
  }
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
# Each copy is moved to the mean late arrival, at the slow corner, of the
# registers that exchange data with its pin: those that feed the write or
# read address and those that capture the read data. The transmit FIFO's
# write data comes from the staging registers behind their clock gate, whose
# mean lies some 10 ps after that of the registers on its read side. A
# copy's input climbs the tree through buffers, or takes copies of its own
# cell in front of it, for as long as that brings it nearer that mean, and
# then takes the buffer size and threshold flavour that lands it nearest.
source [file join [file dirname [info script]] .. .. scripts sram_registers.tcl]
set clock_pins [dict create]
foreach register [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $register]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  dict set clock_pins [get_full_name $cell] $register
}
set buffer_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^BUFx\d+f?_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
      lappend buffer_masters $master
    }
  }
}
set delay_index 0
foreach copy $copies {
  lassign $copy buffer name
  set pin [get_pins $name]
  lassign [sram_registers $pin $clock_pins] feeding capturing
  set registers [lsort -unique [concat $feeding $capturing]]
  if {$registers eq {}} {
    utl::error FLW 936 "no register exchanges data with $name"
  }
  set target [expr {[tcl::mathop::+ {*}[lmap register $registers {late_rise_arrival $register}]] / [llength $registers]}]
  set input [$buffer findITerm A]
  set arrival [late_rise_arrival $pin]
  while {$arrival > $target} {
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
  while {$arrival < $target} {
    set delay [insert_clock_buffer $input [$buffer getMaster] [$input getNet] memory_clock_delay_$delay_index \
      {*}[$buffer getLocation]]
    estimate_parasitics -placement
    set later [late_rise_arrival $pin]
    if {abs($later - $target) >= abs($arrival - $target)} {
      remove_clock_buffer $input $delay
      estimate_parasitics -placement
      break
    }
    set arrival $later
    set input [$delay findITerm A]
    incr delay_index
  }
  set best [$buffer getMaster]
  foreach master $buffer_masters {
    $buffer swapMaster $master
    estimate_parasitics -placement
    set trial [late_rise_arrival $pin]
    if {abs($trial - $target) < abs($arrival - $target)} {
      set arrival $trial
      set best $master
    }
  }
  $buffer swapMaster $best
  estimate_parasitics -placement
  utl::info FLW 934 [format "%s: %s, late clock arrival %.1f ps at the slow corner, the mean of its %d feeding and %d capturing registers %.1f ps" \
    $name [$best getName] $arrival [llength $feeding] [llength $capturing] $target]
}
detailed_placement
estimate_parasitics -placement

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

set failures 0

proc verdict {item ok text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

proc need {name} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL inputs: $name does not name a file"
    exit 1
  }
  return $::env($name)
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc um {value} {
  ord::dbu_to_microns $value
}

# inputs
set config_file [need CHECK_CONFIG]
set def_file [need CHECK_DEF]
set area_file [need CHECK_SYNTH_AREA]
set spec_file [need CHECK_SPEC]
set sdc_file [need CHECK_SDC]

# flow settings
set settings [dict create]
foreach line [split [read_text $config_file] \n] {
  if {[regexp {^export\s+([A-Z0-9_]+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
foreach key {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER TRANSMIT_MEMORY RECEIVE_MEMORY
             MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $key]} {
    puts "FAIL inputs: $config_file sets no $key"
    exit 1
  }
}

# pin edges from the interface specification
set edges [dict create]
set widths [dict create]
set in_table 0
foreach line [split [read_text $spec_file] \n] {
  if {[string match "Partition ports*" $line]} {
    set in_table 1
  } elseif {$in_table && [regexp {^``(\w+)``\s+(in|out)\s+(\d+)\s+(north|south|east|west)\M} $line -> port direction bits edge]} {
    dict set edges $port $edge
    dict set widths $port $bits
  }
}
if {[dict size $edges] == 0} {
  puts "FAIL inputs: no partition port table in $spec_file"
  exit 1
}

# design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_def $def_file
read_sdc $sdc_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline
set outline [lmap value [list 0 0 $die_width $die_height] {format %.2f $value}]
set declared [lmap value [dict get $settings DIE_AREA] {format %.2f $value}]
verdict die_area [expr {$outline eq $declared}] "die $outline, flow setting $declared"
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.2f [um $value]}]
set declared [lmap value [dict get $settings CORE_AREA] {format %.2f $value}]
verdict core_area [expr {$core_box eq $declared}] "core $core_box, flow setting $declared"
set ratio [expr {$die_height / $die_width}]
verdict aspect_ratio [expr {abs($ratio - 2.0) <= 0.01}] [format "height over width %.3f, target 2" $ratio]

# starting utilization
# The synthesized area holds the SRAMs by their Liberty area, which is
# replaced here by their drawn size.
if {![regexp {area\s+([0-9.]+)} [read_text $area_file] -> synth_area]} {
  puts "FAIL inputs: no area in $area_file"
  exit 1
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set macro_area 0.0
set macro_liberty_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set library_cell [get_lib_cells -quiet */[$master getName]]
  if {$library_cell eq ""} {
    puts "FAIL inputs: no Liberty cell for [$master getName]"
    exit 1
  }
  set macro_liberty_area [expr {$macro_liberty_area + [get_property $library_cell area]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {100.0 * ($synth_area - $macro_liberty_area + $macro_area) / $core_area}]
verdict start_utilization [expr {abs($start - 54.0) <= 1.0}] [format "%.1f%% of the core at synthesis, target 54%%" $start]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "note placed_utilization: %.1f%% of the core, cells, taps and SRAMs" [expr {100.0 * $placed_area / $core_area}]]

# SRAM columns
# Both pairs stand in the middle band, stacked, flush with their edge, and
# with the pin edge towards the logic column between them.
proc memory_column {path} {
  set found {}
  foreach inst $::macros {
    if {[string match "$path.*" [$inst getName]] && [[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    incr sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  expr {$sum / $count > $middle ? "east" : "west"}
}

set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {role path edge orientation facing} [list transmit [dict get $settings TRANSMIT_MEMORY] west MY east \
                                               receive [dict get $settings RECEIVE_MEMORY] east R0 west] {
  set column [memory_column $path]
  if {[llength $column] != 2} {
    verdict ${role}_memory 0 "[llength $column] fakeregfile_128x64 under $path, expected 2"
    continue
  }
  lassign $column first second
  set first_box [$first getBBox]
  set second_box [$second getBBox]
  set stacked [expr {[$first_box xMin] == [$second_box xMin] &&
                     ([$first_box yMax] == [$second_box yMin] || [$second_box yMax] == [$first_box yMin])}]
  set bottom [expr {min([$first_box yMin], [$second_box yMin])}]
  set top [expr {max([$first_box yMax], [$second_box yMax])}]
  set centred [expr {abs(($bottom + $top) / 2 - $core_middle) <= [ord::microns_to_dbu 1.0]}]
  if {$edge eq "west"} {
    set flush [expr {abs([$first_box xMin] - [$core xMin]) <= [ord::microns_to_dbu 0.06]}]
  } else {
    set flush [expr {abs([$core xMax] - [$first_box xMax]) <= [ord::microns_to_dbu 0.06]}]
  }
  set orientations [lsort -unique [list [$first getOrient] [$second getOrient]]]
  set sides [lsort -unique [list [pin_side $first] [pin_side $second]]]
  verdict ${role}_memory [expr {$stacked && $centred && $flush}] \
    "stacked $stacked, centred in the middle band $centred, flush with the $edge edge $flush"
  verdict ${role}_orientation [expr {$orientations eq $orientation && $sides eq $facing}] \
    "orientation $orientations (expected $orientation), pins facing $sides (expected $facing)"
}

# keep-outs
# No row and no standard cell may come nearer a SRAM than the flow's halo.
set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
set intruders 0
set rows_inside 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x + 1}]
  set y0 [expr {[$box yMin] - $halo_y + 1}]
  set x1 [expr {[$box xMax] + $halo_x - 1}]
  set y1 [expr {[$box yMax] + $halo_y - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      incr rows_inside
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr intruders
    }
  }
}
verdict keep_outs [expr {$rows_inside == 0 && $intruders == 0}] \
  "$rows_inside rows and $intruders cells inside the SRAM halos"

# pin edges
set tolerance [ord::microns_to_dbu 0.5]
set misplaced {}
set counted [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} port
  dict incr counted $port
  if {![dict exists $edges $port]} {
    lappend misplaced "$name (not in the specification)"
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$die yMax] - $tolerance} {
    set side north
  } elseif {$y <= [$die yMin] + $tolerance} {
    set side south
  } elseif {$x <= [$die xMin] + $tolerance} {
    set side west
  } elseif {$x >= [$die xMax] - $tolerance} {
    set side east
  } else {
    set side inside
  }
  if {$side ne [dict get $edges $port]} {
    lappend misplaced "$name on $side"
  }
}
dict for {port bits} $widths {
  set present [expr {[dict exists $counted $port] ? [dict get $counted $port] : 0}]
  if {$present != $bits} {
    lappend misplaced "$port has $present bits, not $bits"
  }
}
verdict pin_edges [expr {[llength $misplaced] == 0}] \
  "[dict size $counted] ports against the specification's edges[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"
set clock_box [[$block findBTerm clk] getBBox]
set offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
verdict clock_pin [expr {abs($offset) <= 0.5}] [format "clk %.3f um from the middle of the north edge" $offset]

# routing layers
set top_level [[[ord::get_db_tech] findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set bottom_level [[[ord::get_db_tech] findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
verdict routing_layers [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M6"}] \
  "flow routes [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER] (signals M2 to M6 above the M1 rails)"
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_level || [$layer getRoutingLevel] < $bottom_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins outside the routing layers"
verdict supply_pins [expr {$supply_layers eq "M6"}] "supply pins on [expr {$supply_layers eq "" ? "no layer" : $supply_layers}], expected M6"

# scan chains
# Each chain is traced from its scan_in port through buffers, scan inputs and
# the flip-flops' outputs to its scan_out port.
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_repeater {inst} {
  set library_cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])}
}

# The scan inputs and the scan_out port that a net reaches through buffers
# and inverters alone.
proc scan_successors {net out_net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set further {}
    foreach current $nets {
      if {$current eq $out_net} {
        lappend found port
      }
      foreach iterm [next_loads $current] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return $found
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    set next [scan_successors $net $out_net]
    if {$next eq "port"} {
      return [list ok $flops]
    }
    if {[llength $next] != 1} {
      return [list "[llength $next] successors after [llength $flops] flip-flops, at net [$net getName]" $flops]
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return [list "no end" $flops]
}

set domain [dict create]
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set on_chain [dict create]
set lengths {}
for {set index 0} {$index < 5} {incr index} {
  lassign [trace_chain $index] status flops
  set expected [expr {$index < 4 ? "clk" : "ring_clk"}]
  set foreign 0
  foreach inst $flops {
    set name [$inst getName]
    dict incr on_chain $name
    if {![dict exists $domain $name] || [dict get $domain $name] ne $expected} {
      incr foreign
    }
  }
  if {$index < 4} {
    lappend lengths [llength $flops]
  }
  verdict scan_chain_$index [expr {$status eq "ok" && $foreign == 0 && [llength $flops] > 0}] \
    "$status, [llength $flops] flip-flops, $foreign not on $expected"
}
verdict scan_balance [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
  "core chains of $lengths flip-flops"

set twice 0
set missing 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    if {![dict exists $on_chain [$inst getName]]} {
      incr missing
    } elseif {[dict get $on_chain [$inst getName]] > 1} {
      incr twice
    }
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
}
verdict scan_coverage [expr {$missing == 0 && $twice == 0}] "$missing scan flip-flops on no chain, $twice on two"
# Only the two stages of each synchronizer may stay plain flip-flops.
set strays [lsearch -all -inline -not -regexp $plain {_sync\.stage_[12]}]
verdict plain_flip_flops [expr {[llength $strays] == 0}] \
  "[llength $plain] plain flip-flops, [llength $strays] of them outside synchronizers[expr {[llength $strays] ? ": [lrange $strays 0 4]" : ""}]"

# scan enable tree
set enable_net [[$block findBTerm scan_en] getNet]
set enables 0
set unbuffered 0
set stack [list $enable_net]
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [next_loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr enables
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
}
set scan_flops [expr {[dict size $on_chain]}]
set port_loads [llength [next_loads $enable_net]]
verdict scan_enable [expr {$enables >= $scan_flops && $port_loads <= 32}] \
  "scan_en reaches $enables SE pins of $scan_flops scan flip-flops and clock gates, $port_loads loads on the port's own net"

puts "[expr {$failures ? "FAIL" : "PASS"}]: floorplan check, $failures failed"
exit [expr {$failures ? 1 : 0}]

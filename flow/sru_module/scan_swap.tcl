set db [ord::get_db]
set block [ord::get_db_block]

proc driving_register {pin} {
  set net [get_nets -of_objects $pin]
  while {$net ne ""} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $drivers]
    set library_cell [get_lib_cells -of_objects $cell]
    if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
      return $cell
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

# flip-flops by clock
set flops {}
set clock_of [dict create]
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {[string match ICG* $master] || $master eq "fakeregfile_128x64"} continue
    if {![string match DFFHQN* $master]} {
      utl::error FLW 911 "[get_full_name $cell] is a $master, which has no scan twin"
    }
    lappend flops $cell
    dict set clock_of [get_full_name $cell] $clock
  }
}

# synchronizers
# A first stage takes its data, through buffers and inverters alone, from a
# register of the other clock; a second stage from a first stage. Both stay
# plain flip-flops and off the chains.
set first_stages {}
foreach cell $flops {
  set source [driving_register [get_pins -of_objects $cell -filter "name == D"]]
  if {$source eq "" || ![dict exists $clock_of [get_full_name $source]]} continue
  if {[dict get $clock_of [get_full_name $source]] ne [dict get $clock_of [get_full_name $cell]]} {
    lappend first_stages [get_full_name $cell]
  }
}
set synchronizers $first_stages
foreach cell $flops {
  set source [driving_register [get_pins -of_objects $cell -filter "name == D"]]
  if {$source ne "" && [get_full_name $source] in $first_stages} {
    lappend synchronizers [get_full_name $cell]
  }
}
utl::info FLW 912 "[llength $synchronizers] synchronizer flip-flops stay off the scan chains"

# swap
# The scan flip-flop has pins that the plain one lacks, so each is made anew
# under the same name. The scan input holds the flip-flop's own output until
# the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach cell $flops {
  if {[get_full_name $cell] in $synchronizers} continue
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} {
    utl::error FLW 914 "$name is a [[$inst getMaster] getName], which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::info FLW 913 "$swapped flip-flops swapped to scan flip-flops"

# shift paths
# The layout leaves the scan enable free from here on, so that the paths along
# the chains get hold repair too. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

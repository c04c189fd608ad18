source [file join [file dirname [info script]] .. tools fanin_fanout.tcl]

# The registers that exchange data with an SRAM clock pin, as two lists of
# their clock pins: those that feed the inputs which the pin's setup and hold
# checks time, and those that capture the outputs which the pin launches.
# The SRAM's timing arcs name both sets of pins. $clock_pins maps the name of
# each register to its clock pin.
proc sram_registers {pin clock_pins} {
  set checked {}
  set launched {}
  foreach edge [get_timing_edges -from $pin] {
    set data_pin [get_property $edge to_pin]
    if {[get_property $data_pin direction] eq "output"} {
      lappend launched $data_pin
    } else {
      lappend checked $data_pin
    }
  }
  set by_name [dict create]
  dict for {cell clock_pin} $clock_pins {
    dict set by_name [get_full_name $clock_pin] $clock_pin
  }

  # Start points are register clock pins or input ports, which the map leaves out.
  set feeding [dict create]
  if {$checked ne {}} {
    foreach source [fanin_startpoints $checked] {
      set name [get_full_name $source]
      if {[dict exists $by_name $name]} {
        dict set feeding $name [dict get $by_name $name]
      }
    }
  }

  # End points are register data pins, other SRAMs' inputs or output ports;
  # only cell pins are inputs.
  set capturing [dict create]
  if {$launched ne {}} {
    foreach end [fanout_endpoints $launched] {
      if {[get_property $end direction] ne "input"} continue
      set cell [get_full_name [get_cells -of_objects $end]]
      if {[dict exists $clock_pins $cell]} {
        dict set capturing $cell [dict get $clock_pins $cell]
      }
    }
  }
  list [dict values $feeding] [dict values $capturing]
}

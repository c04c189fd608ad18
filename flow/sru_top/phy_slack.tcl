# the worst setup or hold slack at a partition's PHY pins, over both corners
proc phy_slack {inst} {
  set slacks {}
  foreach pin [get_pins -of_objects [get_cells -of_objects [get_pins "[$inst getName]/clk"]]] {
    if {[string match phy_* [get_name $pin]]} {
      lappend slacks [get_property $pin slack_max] [get_property $pin slack_min]
    }
  }
  tcl::mathfunc::min {*}$slacks
}

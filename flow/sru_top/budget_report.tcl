source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement

# worst setup slack at each partition's pins, by interface
# An input's slack is what the partition's view leaves before the pin less
# the top's arrival there, and an output's is what the top leaves behind the
# pin, so the end instances show where each interface stands.
set inputs {tx_in_* tx_row_* rx_align_run rst_n scan_in* phy_rx_* ring_in_* ring_rst_n}
set outputs {rx_out_* rx_align_* scan_out* phy_tx_* ring_out_*}
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == sru_module" *] {get_full_name $cell}]]
puts [format "%-14s %s" interface [join [lmap inst $partitions {format %9s [regsub {.*\[(\d+)\].*} $inst {m\1}]}]]]
foreach direction {input output} classes [list $inputs $outputs] {
  foreach class $classes {
    set row {}
    foreach inst $partitions {
      set pins [get_pins -quiet "$inst/$class" -filter "direction == $direction"]
      if {![llength $pins]} {
        lappend row [format %9s -]
        continue
      }
      set side [expr {$direction eq "input" ? "-to" : "-from"}]
      set path [lindex [find_timing_paths $side $pins -path_delay max] 0]
      if {$path eq ""} {
        lappend row [format %9s untimed]
      } else {
        lappend row [format %9.1f [get_property $path slack]]
      }
    }
    puts [format "%-14s %s" $class [join $row]]
  }
}

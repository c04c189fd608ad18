# The early check runs before the partition has views, so its RTL stands in
# with its ports alone: the shared synthesis script runs with every read_rtl
# taking the modules of SYNTH_BLACKBOXES as black boxes.
rename read_rtl read_rtl_sources
proc read_rtl {args} {
  set boxes {}
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
  read_rtl_sources {*}$boxes {*}$args
}
source [file join [file dirname [info script]] synth.tcl]

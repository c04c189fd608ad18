read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# partitions and the strip's cells, with the signal and clock wires once
# they are routed
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
save_image -resolution 0.25 \
  -display_option [list Nets/Signal $wires] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option [list Nets/Clock $wires] \
  $::env(PICTURE_FILE)

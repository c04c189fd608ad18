read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# partitions and the strip's cells, without wires
save_image -resolution 0.25 \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock false} \
  $::env(PICTURE_FILE)

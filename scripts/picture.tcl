# Lane layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LANE_DEF)

# draw the whole lane
save_image -resolution 0.1 $::env(LANE_PICTURE)
puts "picture: wrote $::env(LANE_PICTURE)"

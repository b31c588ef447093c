# Top layout picture

foreach lef $::env(TOP_LEF_FILES) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# draw the whole strip
save_image -resolution 0.5 $::env(TOP_PICTURE)
puts "picture: wrote $::env(TOP_PICTURE)"

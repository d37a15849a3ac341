set def_file $::env(RESULTS_DIR)/3_place.odb.def
if {[info exists ::env(IMAGE_DEF)]} {
  set def_file $::env(IMAGE_DEF)
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def_file

# Standard cells are drawn only where they span a few pixels, so the view is
# saved large and scaled down afterwards. Display controls need the GUI, which
# cannot save images offscreen, so they go in as options.
save_image -width 4000 \
  -display_option {{Misc/Detailed view} true} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Misc/Instances/Pins} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(IMAGE_FILE)

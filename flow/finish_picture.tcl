source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def [setting_from_env PICTURE_DEF $RESULTS_DIR/final.def]

# VIEW
# The M8 and M9 straps would hide everything under them, so the picture shows signal routing up to M7 over the
# cells.
set options {}
foreach layer {M8 M9 V7 V8 Pad V9} {
  lappend options -display_option [list "Layers/$layer" false]
}
set image_file [setting_from_env PICTURE_FILE $PROJECT_DIR/runs/${DESIGN_NAME}_routed.png]
save_image -resolution 0.25 {*}$options $image_file

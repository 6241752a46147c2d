source [file join [file dirname [info script]] settings.tcl]

set def_file [setting_from_env PICTURE_DEF $RESULTS_DIR/3_place.def]
set image_file [setting_from_env PICTURE_FILE $RESULTS_DIR/layout.png]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $def_file

# VIEW
# Cells and macros only: the supply straps cover most of a block this small.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
file mkdir [file dirname $image_file]
save_image -resolution 0.25 {*}$options $image_file

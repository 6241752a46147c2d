source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $RESULTS_DIR/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANGED CELLS AND NETS
# The picture shows the wires of the nets that the ECO rerouted, as the stage listed them, over the placed cells
# around the new registers. Every other signal wire is left out of this session, which writes nothing back.
set touched {}
set file [open $RESULTS_DIR/reports/6_eco_touched_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  lappend touched $name
}
close $file
foreach net [$block getNets] {
  if {[$net getName] ni $touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $RESULTS_DIR/changes.tcl
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach entry $ECO_ADD {
  set box [[$block findInst [string map {[ \\[ ] \\]} [lindex $entry 0]]] getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}

# VIEW
set margin [expr {12.0 * $dbu}]
set area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] [expr {($x1 + $margin) / $dbu}] \
  [expr {($y1 + $margin) / $dbu}]]
set options {}
foreach layer {M8 M9 V7 V8 Pad V9} {
  lappend options -display_option [list "Layers/$layer" false]
}
foreach kind {Power Ground} {
  lappend options -display_option [list "Nets/$kind" false]
}
save_image -area $area -resolution 0.03 {*}$options [setting_from_env PICTURE_FILE $PROJECT_DIR/runs/eco_tap_update.png]

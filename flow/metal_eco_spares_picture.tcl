source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANGED NETS AND CELLS
# The wires of the nets that the ECO touches or adds, over the cells between the two spare groups. Every other
# signal wire is left out of this session, which writes nothing back.
source $env(PICTURE_CHANGES)
set shown [concat $ECO_TOUCHED $ECO_JOINED $ECO_NEW_NETS]
foreach net [$block getNets] {
  if {[$net getName] ni $shown && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set cells {}
foreach entry $ECO_CELLS {
  lappend cells [lindex $entry 0]
}
foreach entry $ECO_MOVES {
  lappend cells [lindex $entry 0]
}
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $cells {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}

# VIEW
set margin [expr {6.0 * $dbu}]
set area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] [expr {($x1 + $margin) / $dbu}] \
  [expr {($y1 + $margin) / $dbu}]]
set options {}
foreach layer {M1 M8 M9 V7 V8 Pad V9} {
  lappend options -display_option [list "Layers/$layer" false]
}
foreach kind {Power Ground} {
  lappend options -display_option [list "Nets/$kind" false]
}
save_image -area $area -resolution 0.03 {*}$options $env(PICTURE_FILE)

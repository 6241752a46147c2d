source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# VIEW
# Bit 0's revision pair on the layers of the change, M1, V1 and M2, with the V2 via where the stub joins the rest
# of the net.
set block [ord::get_db_block]
set high [$block findInst {u_revision.g_bit[0].u_tie_high}]
if {$high eq "NULL"} {
  set high [$block findInst {u_revision.g_bit\[0\].u_tie_high}]
}
lassign [$high getLocation] x y
set dbu [$block getDbUnitsPerMicron]
set x [expr {double($x) / $dbu}]
set y [expr {double($y) / $dbu}]
set options {}
foreach layer {M3 M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8 Pad V9} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -area [list [expr {$x - 0.2}] [expr {$y - 0.05}] [expr {$x + 0.55}] [expr {$y + 0.32}]] \
  -resolution 0.001 {*}$options $env(PICTURE_FILE)

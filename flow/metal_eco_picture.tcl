source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# VIEW
# Bit 0's revision pair with the V2 via above the stub, signal layers up to M3 only.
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
foreach layer {M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8 Pad V9} {
  lappend options -display_option [list "Layers/$layer" false]
}
set bit_net [[$high findITerm H] getNet]
if {[llength [$bit_net getITerms]] > 1} {
  select -type Net -name [$bit_net getName] -highlight 0
} else {
  set low [$block findInst [string map {high low} [$high getName]]]
  select -type Net -name [[[$low findITerm L] getNet] getName] -highlight 0
}
save_image -area [list [expr {$x - 0.4}] [expr {$y - 0.25}] [expr {$x + 0.9}] [expr {$y + 0.55}]] \
  -resolution 0.002 {*}$options $env(PICTURE_FILE)

foreach lef $::env(OWNCHECK_LEFS) {
  read_lef $lef
}
read_def $::env(OWNCHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc square_microns {width height} {
  global dbu
  return [expr {double($width) * $height / $dbu / $dbu}]
}

# AREAS BY CLASS
set areas [dict create cells 0.0 taps 0.0 spacers 0.0 macros 0.0 other 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [square_microns [$master getWidth] [$master getHeight]]
  switch -glob -- [$master getType] {
    CORE_WELLTAP {set group taps}
    CORE_SPACER {set group spacers}
    CORE* {set group cells}
    BLOCK* {set group macros}
    default {set group other}
  }
  dict set areas $group [expr {[dict get $areas $group] + $area}]
}

# CORE AND DIE
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "DATA CORE %.4f %.4f %.4f" [square_microns [$core dx] [$core dy]] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "DATA DIE %.4f" [square_microns [$die dx] [$die dy]]]
dict for {group area} $areas {
  puts [format "DATA AREA %s %.4f" $group $area]
}
puts "DATA END"

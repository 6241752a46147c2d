# READ BACK
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $::env(HANDOFF_CELL)]
if {$master eq "NULL"} {
  puts "DATA MISSING $::env(HANDOFF_CELL)"
  puts "DATA END"
  exit
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

proc box_words {box} {
  return "[[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# SIZE, PINS AND OBSTRUCTIONS
puts "DATA SIZE [microns [$master getWidth]] [microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts "DATA PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType] [box_words $box]"
    }
  }
}
foreach box [$master getObstructions] {
  puts "DATA OBS [box_words $box]"
}
puts "DATA END"

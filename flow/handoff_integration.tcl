source [file join [file dirname [info script]] settings.tcl]
set block_lefs $::env(INTEGRATION_LEFS)
set block_libs $::env(INTEGRATION_LIBS)
set top $::env(INTEGRATION_TOP)
set report $::env(INTEGRATION_REPORT)

# READ VIEWS
# The kit's technology, cells and macros, then every block's abstract and its models, one corner a library. Any
# warning or error while they are read or linked counts as a clash.
utl::teeStringBegin
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS $block_lefs] {
  read_lef $lef
}
set corners [lsort -unique [lmap {corner lib} $block_libs {set corner}]]
define_corners {*}$corners
foreach {corner lib} $block_libs {
  read_liberty -corner $corner $lib
}
read_verilog $::env(INTEGRATION_NETLIST)
link_design $top
read_sdc $::env(INTEGRATION_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {\[(WARNING|ERROR)|^(Warning|Error)} $line]} {
    puts "DATA MESSAGE $line"
  }
}

# MASTERS AND MODELS
# A name that two LEF files define stands once in the database, under the library that read it first.
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts "DATA MASTER [$master getName] [$lib getName] [$master getType]"
  }
}
foreach cell [get_lib_cells */*] {
  puts "DATA LIBCELL [get_full_name $cell]"
}

# INSTANCES
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set models [lmap cell [get_lib_cells -quiet */[$master getName]] {get_full_name $cell}]
  puts "DATA INSTANCE [$inst getName] [$master getName] [$master getType] [join $models ,]"
}

# TIMING
# The worst paths of each corner through the models, with the ports timed against the blocks' clocks.
file delete $report
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner >> $report
  puts [format "DATA SLACK %s %.2f %.2f" $corner [sta::worst_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
}

# PLACEMENT DATABASE
# The blocks side by side on one die, with a channel between them for the chip's wires.
set channel 20.0
set dbu [$block getDbUnitsPerMicron]
set width 0
set height 0
foreach inst [$block getInsts] {
  set width [expr {$width + [[$inst getMaster] getWidth] + $channel * $dbu}]
  set height [expr {max($height, [[$inst getMaster] getHeight])}]
}
set die "0 0 [expr {($width + $channel * $dbu) / $dbu}] [expr {$height / $dbu + 2 * $channel}]"
initialize_floorplan -die_area $die -core_area $die -site $PLACE_SITE
set x [expr {round($channel * $dbu)}]
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  set inst [$block findInst $name]
  $inst setOrigin $x [expr {round($channel * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "DATA PLACED %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set x [expr {[$box xMax] + round($channel * $dbu)}]
}
write_def $::env(INTEGRATION_DEF)
puts "DATA DIE $die"
puts "DATA END"

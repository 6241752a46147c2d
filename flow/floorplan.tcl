source [file join [file dirname [info script]] settings.tcl]
source $FLOW_DIR/floorplan_checks.tcl
set_thread_count $THREADS

# READ DESIGN
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_verilog $SYNTH_NETLIST_FILES
link_design $DESIGN_NAME
read_checked_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS

# AREA AFTER SCAN INSERTION
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
array set scan_twin $SCAN_SWAP_MAP
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_.*)$} [$master getName] -> base vt] && [info exists scan_twin($base)]} {
    set twin [$db findMaster $scan_twin($base)_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
utl::info FLW 10 [format "standard cells after scan %.0f um2 (%d scan flops), macros %.0f um2" \
  $cell_area $flop_count $macro_area]

# OUTLINE
# Height snaps to 2.16 um, which is a whole number of rows (0.27) and of M4 tracks (0.048), so that macros flush
# with the north edge keep their pins on track.
set core_area [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
set core_width [expr {sqrt($core_area / $CORE_ASPECT_RATIO)}]
set core_height [expr {$core_area / $core_width}]
set height_step 2.16
set width_step 0.432
set core_width [expr {ceil($core_width / $width_step) * $width_step}]
set core_height [expr {ceil($core_height / $height_step) * $height_step}]
utl::info FLW 14 [format "utilization gives a core of %.3f x %.3f um; the fixed outline is %.3f x %.3f um, at %.1f%%" \
  $core_width $core_height $CORE_WIDTH $CORE_HEIGHT \
  [expr {100.0 * ($cell_area + $macro_area) / ($CORE_WIDTH * $CORE_HEIGHT)}]]
set core_width $CORE_WIDTH
set core_height $CORE_HEIGHT

# MACRO QUERIES
proc find_macros {master_pattern name_pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set north_macros [concat [find_macros fakeram_256x128 $BASIS_WINDOW_PATTERN] \
  [find_macros fakeram_256x128 $WEIGHT_STORE_PATTERN]]
set north_count [llength $north_macros]
if {$north_count != $NORTH_ROW_MACROS} {
  utl::error FLW 11 "expected $NORTH_ROW_MACROS 256x128 macros in the basis window and weight store, found $north_count"
}
set ram_master [[$block findInst [lindex $north_macros 0]] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set min_macro_gap [expr {$MIN_ROW_PIECE + 2 * $MACRO_HALO}]
if {$NORTH_ROW_END_CHANNELS} {
  set north_width [expr {$north_count * $ram_width + ($north_count / 2 - 1) * $MACRO_CHANNEL + 2 * $min_macro_gap}]
} else {
  set north_width [expr {$north_count * $ram_width + $north_count / 2 * $min_macro_gap}]
}
if {$core_width < $north_width} {
  utl::warn FLW 12 "core widened from $core_width to fit the north macro row"
  set core_width [expr {ceil($north_width / $width_step) * $width_step}]
}
set core_llx $CORE_MARGIN
set core_lly $CORE_MARGIN
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_urx + $CORE_MARGIN}] [expr {$core_ury + $CORE_MARGIN}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site $PLACE_SITE
utl::info FLW 13 [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [expr {$core_urx + $CORE_MARGIN}] [expr {$core_ury + $CORE_MARGIN}]]

# TRACKS
# M2 carries seven tracks a row, at offsets that keep them clear of the rails.
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

# NORTH MACRO ROW
# Orientations alternate, R0 with its pins west and MY with its pins east, so the macros stand in back-to-back
# pairs and every pin edge faces a channel. A channel follows each MY macro. With end channels the row starts
# R0, the inner channels are MACRO_CHANNEL wide and the two end channels take what width is left. Without them
# the row starts MY, its end macros are backed onto the west and east core edges, and the inner channels share
# the width between them.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set row_y [expr {$core_ury - $ram_height}]
if {$NORTH_ROW_END_CHANNELS} {
  set outer_channel [expr {($core_width - $north_count * $ram_width - ($north_count / 2 - 1) * $MACRO_CHANNEL) / 2.0}]
  set x [snap [expr {$core_llx + $outer_channel}] $MACRO_GRID_X]
  set channel $MACRO_CHANNEL
  set last_x ""
} else {
  set x $core_llx
  set last_x [expr {floor(($core_urx - $ram_width) / $MACRO_GRID_X) * $MACRO_GRID_X}]
  set channel [expr {($last_x - $core_llx - ($north_count - 1) * $ram_width) / ($north_count / 2)}]
  utl::info FLW 18 [format "north row channels %.3f um wide" $channel]
}
set orientations [expr {$NORTH_ROW_FIRST_ORIENTATION eq "R0" ? {R0 MY} : {MY R0}}]
set index 0
foreach macro $north_macros {
  set orientation [lindex $orientations [expr {$index % 2}]]
  if {$index == $north_count - 1 && $last_x ne ""} {
    set x $last_x
  }
  place_macro -macro_name $macro -location [list $x $row_y] -orientation $orientation -exact
  set x [expr {$x + $ram_width}]
  if {$orientation eq "MY"} {
    set x [snap [expr {$x + $channel}] $MACRO_GRID_X]
  }
  incr index
}
set weight_pair_x [expr {[[[$block findInst [lindex $north_macros end-1]] getBBox] xMin] / double($dbu)}]

# UPLINK DELAY
# Flush with the south and east edges, pins west. The east ports stay above it, next to their registers.
set uplink [find_macros fakeram_256x64 $UPLINK_DELAY_PATTERN]
set uplink_master [[$block findInst $uplink] getMaster]
set uplink_width [expr {[$uplink_master getWidth] / double($dbu)}]
set uplink_height [expr {[$uplink_master getHeight] / double($dbu)}]
set uplink_x [expr {$core_urx - $uplink_width}]
place_macro -macro_name $uplink -location [list $uplink_x $core_lly] -orientation R0 -exact

# SPECTRA
# Flush with the south edge under the east weight pair, pins west toward the weight unit between the pairs. It
# moves west when the gap to the uplink delay would leave row pieces too short for taps.
set spectra [find_macros fakeram7_64x256 $SPECTRA_PATTERN]
set spectra_master [[$block findInst $spectra] getMaster]
set spectra_width [expr {[$spectra_master getWidth] / double($dbu)}]
set spectra_x [expr {min($weight_pair_x, $uplink_x - $min_macro_gap - $spectra_width)}]
set spectra_x [expr {floor($spectra_x / $MACRO_GRID_X) * $MACRO_GRID_X}]
place_macro -macro_name $spectra -location [list $spectra_x $core_lly] -orientation R0 -exact

# ENGINE DELAY LINES
# In a row under the middle of the core, all pins west, moved west if the spectra macro is too near. The gaps
# between them stay wide enough to get taps.
set lines {}
foreach pattern $LINE_PATTERNS {
  lappend lines [find_macros fakeregfile_* $pattern]
}
set line_width 0.0
set line_height 0.0
foreach line $lines {
  set master [[$block findInst $line] getMaster]
  set line_width [expr {$line_width + [$master getWidth] / double($dbu)}]
  set line_height [expr {max($line_height, [$master getHeight] / double($dbu))}]
}
set line_width [expr {$line_width + ([llength $lines] - 1) * $LINE_SPACING}]
set x [expr {min(($core_llx + $core_urx - $line_width) / 2.0,
               $spectra_x - $min_macro_gap - $line_width - 2 * $MACRO_GRID_X)}]
set x [expr {floor($x / $MACRO_GRID_X) * $MACRO_GRID_X}]
# The lines' pins sit on M4 tracks only if each origin is on the 0.048 um M4 pitch as well as the row grid,
# so the row is snapped to 2.16 um (a multiple of both) and each line's y is rounded down to the pitch.
set line_y [snap [expr {$core_lly + ($row_y - $core_lly - $line_height) / 2.0}] 2.16]
foreach line $lines {
  set master [[$block findInst $line] getMaster]
  set y [expr {floor(($line_y + $line_height - [$master getHeight] / double($dbu)) / $MACRO_GRID_X) * $MACRO_GRID_X}]
  place_macro -macro_name $line -location [list $x $y] -orientation R0 -exact
  set x [snap [expr {$x + [$master getWidth] / double($dbu) + $LINE_SPACING}] $MACRO_GRID_X]
}

check_macro_placement

# TAPS AND KEEP-OUTS
# Rows are cut a halo away from every macro, which keeps cells off the macro edges and pins.
tapcell \
  -distance $TAP_DISTANCE \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_HALO \
  -halo_width_y $MACRO_HALO

# PINS
# Every port is placed from the pin plan, on its layer's tracks, and nothing is left to the pin placer.
set die_urx [expr {$core_urx + $CORE_MARGIN}]

proc track_pattern {layer axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

proc on_track {value layer axis} {
  lassign [track_pattern $layer $axis] origin step
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc pin_step {layer axis} {
  lassign [track_pattern $layer $axis] origin step
  return [expr {$::PIN_PITCH_TRACKS * $step}]
}

proc expand_ports {names} {
  set ports {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
      set direction [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $direction} {incr bit $direction} {
        lappend ports "$bus\[$bit\]"
      }
    } else {
      lappend ports $name
    }
  }
  foreach port $ports {
    if {[llength [get_ports -quiet $port]] != 1} {
      utl::error FLW 14 "pin plan names $port, which is no port of the design"
    }
  }
  return $ports
}

# Places ports one pitch apart from the first coordinate along the edge, and returns the last coordinate.
proc place_pin_row {edge layer ports first} {
  set axis [expr {$edge eq "south" ? "x" : "y"}]
  set step [pin_step $layer $axis]
  set position [on_track $first $layer $axis]
  foreach port $ports {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $::die_urx $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set last $position
    set position [expr {$position + $step}]
  }
  return $last
}

foreach {group edge layer names} $PIN_GROUPS {
  set group_edge($group) $edge
  set group_layer($group) $layer
  set group_ports($group) [expand_ports $names]
}

proc group_span {group} {
  set axis [expr {$::group_edge($group) eq "south" ? "x" : "y"}]
  return [expr {([llength $::group_ports($group)] - 1) * [pin_step $::group_layer($group) $axis]}]
}

# West: the downlink ends two halos under the north macro row, so that it enters beside the downlink port and
# runs east under the basis window to the basis generator in the channel between the pairs.
set downlink_top [expr {$row_y - 2 * $MACRO_HALO}]
place_pin_row west $group_layer(downlink) $group_ports(downlink) [expr {$downlink_top - [group_span downlink]}]

# East: the uplink input starts two halos above the uplink delay macro, whose pins face west, and the cleaned
# output follows it, both level with the cancellation registers.
set uplink_in_last [place_pin_row east $group_layer(uplink_in) $group_ports(uplink_in) \
  [expr {$core_lly + $uplink_height + 2 * $MACRO_HALO}]]
place_pin_row east $group_layer(uplink_out) $group_ports(uplink_out) [expr {$uplink_in_last + 2.0}]

# South: clk enters at the middle of the core, under the root of its tree. The TAP starts 2 um east of it and the
# test controls end 2 um west of it, all in the gap between the scan pairs of chains 7 and 8.
set clock_x [expr {($core_llx + $core_urx) / 2.0}]
place_pin_row south $group_layer(clock) $group_ports(clock) $clock_x
place_pin_row south $group_layer(tap) $group_ports(tap) [expr {$clock_x + 2.0}]
place_pin_row south $group_layer(test) $group_ports(test) [expr {$clock_x - 2.0 - [group_span test]}]

# Scan ports go in pairs along the south edge, chain i under the i-th sixteenth of the width, where the
# stitching starts and ends it.
set pair_pitch [expr {$core_width / $SCAN_CHAINS}]
for {set i 0} {$i < $SCAN_CHAINS} {incr i} {
  set center [expr {$core_llx + ($i + 0.5) * $pair_pitch}]
  place_pin_row south $IO_PLACER_V [list "${SCAN_IN_PORT}\[$i\]"] [expr {$center - 1.0}]
  place_pin_row south $IO_PLACER_V [list "${SCAN_OUT_PORT}\[$i\]"] [expr {$center + 1.0}]
}

# Every signal port must now have a placed pin, and pins on one edge and layer must keep the plan's pitch.
set pin_positions {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 15 "port [$bterm getName] has no placed pin"
  }
  set box [[lindex [[lindex $bpins 0] getBoxes] 0] getBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  dict lappend pin_positions $layer [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$bterm getName]]
}
dict for {layer pins} $pin_positions {
  set axis [expr {$layer eq $IO_PLACER_V ? "x" : "y"}]
  set min_gap [expr {round([pin_step $layer $axis] * $dbu)}]
  foreach pin $pins {
    foreach other $pins {
      lassign $pin x y name
      lassign $other other_x other_y other_name
      if {$name ne $other_name && abs($x - $other_x) < $min_gap && abs($y - $other_y) < $min_gap} {
        utl::error FLW 16 "pins $name and $other_name are closer than the plan's pitch"
      }
    }
  }
}
utl::info FLW 17 "[llength [$block getBTerms]] ports placed from the pin plan"

# POWER GRID
source $FLOW_DIR/floorplan_power_grid.tcl

# SCAN FLOPS
source $FLOW_DIR/floorplan_scan_swap.tcl

# SPARE CELLS AND REVISION TIES
source $FLOW_DIR/floorplan_spares.tcl

check_supply_pins 1

write_db $RESULTS_DIR/2_floorplan.odb
write_def $RESULTS_DIR/2_floorplan.def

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
if {[llength $north_macros] != 6} {
  utl::error FLW 11 "expected six 256x128 macros in the basis window and weight store, found [llength $north_macros]"
}
set ram_master [[$block findInst [lindex $north_macros 0]] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set min_macro_gap [expr {$MIN_ROW_PIECE + 2 * $MACRO_HALO}]
set north_width [expr {6 * $ram_width + 2 * $MACRO_CHANNEL + 2 * $min_macro_gap}]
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
# Back-to-back pairs, R0 with its pins west and MY with its pins east, so every pin edge faces a channel:
# bw0 bw1 | bw2 ws0 | ws1 ws2. The two outer channels take what width is left.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set outer_channel [expr {($core_width - 6 * $ram_width - 2 * $MACRO_CHANNEL) / 2.0}]
set row_y [expr {$core_ury - $ram_height}]
set x [snap [expr {$core_llx + $outer_channel}] $MACRO_GRID_X]
set index 0
foreach macro $north_macros {
  set orientation [expr {$index % 2 == 0 ? "R0" : "MY"}]
  place_macro -macro_name $macro -location [list $x $row_y] -orientation $orientation -exact
  set x [expr {$x + $ram_width}]
  if {$index % 2 == 1} {
    set x [snap [expr {$x + $MACRO_CHANNEL}] $MACRO_GRID_X]
  }
  incr index
}
set weight_pair_x [expr {[[[$block findInst [lindex $north_macros 4]] getBBox] xMin] / double($dbu)}]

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
# Scan ports go in pairs along the south edge, chain i under the i-th sixteenth of the width, where the
# stitching starts and ends it.
set pair_pitch [expr {$core_width / $SCAN_CHAINS}]
for {set i 0} {$i < $SCAN_CHAINS} {incr i} {
  set center [expr {$core_llx + ($i + 0.5) * $pair_pitch}]
  place_pin -pin_name "${SCAN_IN_PORT}\[$i\]" -layer $IO_PLACER_V \
    -location [list [snap [expr {$center - 1.0}] 0.048] 0] -force_to_die_boundary
  place_pin -pin_name "${SCAN_OUT_PORT}\[$i\]" -layer $IO_PLACER_V \
    -location [list [snap [expr {$center + 1.0}] 0.048] 0] -force_to_die_boundary
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set south_free {}
foreach name [port_names $SOUTH_PINS] {
  if {![string match "${SCAN_IN_PORT}\\\[*" $name] && ![string match "${SCAN_OUT_PORT}\\\[*" $name]} {
    lappend south_free $name
  }
}
set_io_pin_constraint -pin_names [port_names $WEST_PINS] -region left:*
set east_pins_bottom [expr {$core_lly + $uplink_height + $MACRO_HALO}]
set_io_pin_constraint -pin_names [port_names $EAST_PINS] -region right:$east_pins_bottom-[expr {$core_ury + $CORE_MARGIN}]
set_io_pin_constraint -pin_names $south_free -region bottom:*
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance 5.0 -min_distance 2 \
  -min_distance_in_tracks

# POWER GRID
source $FLOW_DIR/floorplan_power_grid.tcl

# SCAN FLOPS
source $FLOW_DIR/floorplan_scan_swap.tcl

check_supply_pins 1

write_db $RESULTS_DIR/2_floorplan.odb
write_def $RESULTS_DIR/2_floorplan.def

source [file join [file dirname [info script]] settings.tcl]
source $FLOW_DIR/floorplan_checks.tcl
source $FLOW_DIR/route_common.tcl
set_thread_count $LAYOUT_THREADS

# READ DESIGN
read_layout_design $RESULTS_DIR/5_route.odb
set ::clock_tree_built 1
read_mode_constraints
read_spef $RESULTS_DIR/5_route.spef
report_layout_stage "before output path sizing"

# OUTPUT PATH SIZING
# The integrator's margin at an output port rests on the block's last stages, and the placer can leave a small
# inverter driving a long wire to the port buffer (dl_tready lost 21.5 ps so against release 2.1). Every cell on
# an output port's worst setup path whose output slew at SS exceeds OUTPUT_PATH_MAX_SLEW takes the allowed size
# of its function that gives the path the most slack, unless that brings its hold slack under HOLD_REPAIR_MARGIN.
# Registers keep their cells.
proc allowed_sizes {master_name} {
  if {![regexp {^([A-Z0-9]+)x[0-9p]+f?_(ASAP7_75t)_[A-Z]+$} $master_name -> function kit]} {
    return {}
  }
  set names {}
  foreach lib_cell [get_lib_cells */${function}x*_${kit}_*] {
    set name [get_name $lib_cell]
    if {![regexp "^${function}x\[0-9p\]+f?_${kit}_\[A-Z\]+\$" $name]} {
      continue
    }
    set barred 0
    foreach pattern $::DONT_USE_CELLS {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && $name ni $names} {
      lappend names $name
    }
  }
  return $names
}

proc output_path {port} {
  return [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1] 0]
}

set block [ord::get_db_block]
set resized {}
global_route -start_incremental
foreach port [get_ports [all_outputs]] {
  set path [output_path $port]
  if {$path eq ""} {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"
        || [get_property $pin slew_max] <= $OUTPUT_PATH_MAX_SLEW} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
      continue
    }
    set original [get_property $cell ref_name]
    set best $original
    set best_slack [get_property [output_path $port] slack]
    foreach candidate [allowed_sizes $original] {
      replace_cell $cell $candidate
      set slack [get_property [output_path $port] slack]
      if {$slack > $best_slack + 1.0 && [get_property $pin slack_min] >= $HOLD_REPAIR_MARGIN} {
        set best $candidate
        set best_slack $slack
      }
    }
    replace_cell $cell $best
    if {$best ne $original} {
      lappend resized [get_full_name $cell]
      utl::info FLW 95 [format "%s: %s from %s to %s, slack %.1f ps" [get_full_name $port] [get_full_name $cell] \
        $original $best $best_slack]
    }
  }
}
utl::info FLW 96 "[llength $resized] cells on output paths resized"

# LEGALIZATION AND ROUTING
# Only the resized cells move, and only their nets are routed again.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route \
  -output_drc $REPORTS_DIR/5_3_route_drc.rpt \
  -droute_end_iter $DETAILED_ROUTE_ITERATIONS \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -verbose 1
set route_violations [count_route_violations $REPORTS_DIR/5_3_route_drc.rpt]
if {$route_violations > 0} {
  utl::error FLW 97 "output path sizing left $route_violations router violations, see $REPORTS_DIR/5_3_route_drc.rpt"
}
set antenna_violations [check_antennas -report_file $REPORTS_DIR/5_3_antenna.rpt]
if {$antenna_violations > 0} {
  utl::error FLW 98 "$antenna_violations nets break the antenna rules after output path sizing"
}
write_db $RESULTS_DIR/5_3_output_paths.odb

# EXTRACTED TIMING
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $RESULTS_DIR/5_3_output_paths.spef
read_spef $RESULTS_DIR/5_3_output_paths.spef
report_layout_stage "after output path sizing, extracted"

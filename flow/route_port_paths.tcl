source [file join [file dirname [info script]] settings.tcl]
source $FLOW_DIR/floorplan_checks.tcl
source $FLOW_DIR/route_common.tcl
source $FLOW_DIR/place_port_registers.tcl
set_thread_count $LAYOUT_THREADS

# READ DESIGN
# The port budgets count from the register whose clock arrival lies nearest the mean when the constraints are
# read, so the extracted parasitics come first, as in the port path report.
read_layout_design $RESULTS_DIR/5_route.odb
read_spef $RESULTS_DIR/5_route.spef
set ::clock_tree_built 1
read_mode_constraints
report_layout_stage "before port path sizing"

# PORT PATH SIZING
# The integrator's margin at a port rests on the few cells between the pin and its register, and no earlier stage
# sizes them for the port: the placer can leave a small inverter driving a long wire to an output's port buffer
# (dl_tready lost 21.5 ps so against release 2.1), repair keeps registers as synthesis chose them, and an input's
# gates have slews that no repair looks at. Each port's worst setup path at SS in func is taken in turn:
# - on an output path, every cell whose output slew exceeds OUTPUT_PATH_MAX_SLEW;
# - on a port whose slack is under its edge's floor (PORT_PATH_FLOORS) plus PORT_PATH_SIZING_MARGIN, every cell
#   that drives a pin of the path, the launching register of an output included, and again on the path that is
#   then its worst, for up to PORT_PATH_SIZING_ROUNDS rounds;
# takes the allowed size of its function that gives the path the most slack. A register may take the sizes and
# thresholds of PORT_REGISTER_SIZES, the scan twins of the flops that synthesis may use. A size is kept only where
# it gains the path more than 1 ps, keeps the pin's hold slack at HOLD_REPAIR_MARGIN or more and keeps the
# block's worst setup slack at or above its value before the stage. Port buffers keep their cells, since the
# hand-off views give the chip their pin loads.
proc allowed_sizes {master_name sequential} {
  if {![regexp {^([A-Z0-9]+)x[0-9p]+f?_(ASAP7_75t)_[A-Z]+$} $master_name -> function kit]} {
    return {}
  }
  set names {}
  foreach lib_cell [get_lib_cells */${function}x*_${kit}_*] {
    set name [get_name $lib_cell]
    if {![regexp "^(${function}x\[0-9p\]+f?)_${kit}_\[A-Z\]+\$" $name -> size]} {
      continue
    }
    if {$sequential} {
      set barred [expr {$size ni $::PORT_REGISTER_SIZES}]
    } else {
      set barred 0
      foreach pattern $::DONT_USE_CELLS {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
    }
    if {!$barred && $name ni $names} {
      lappend names $name
    }
  }
  return $names
}

proc port_path {port} {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  return [lindex [find_timing_paths $side $port -path_delay max -group_path_count 1] 0]
}

proc port_floor {bterm direction} {
  set key "[bterm_edge $bterm] $direction"
  if {![dict exists $::PORT_PATH_FLOORS $key]} {
    utl::error FLW 99 "PORT_PATH_FLOORS has no floor for the $key ports"
  }
  return [dict get $::PORT_PATH_FLOORS $key]
}

set block [ord::get_db_block]
set block_worst [sta::worst_slack -max]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# Sizes the cells of a port's present worst path; returns how many changed.
proc size_port_path {port whole} {
  set block [ord::get_db_block]
  set name [get_full_name $port]
  set changed 0
  foreach point [get_property [port_path $port] points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    if {!$whole && [get_property $pin slew_max] <= $::OUTPUT_PATH_MAX_SLEW} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [$block findInst [get_full_name $cell]]
    set sequential [[$inst getMaster] isSequential]
    if {[$inst isDoNotTouch] || ($sequential && !$whole)} {
      continue
    }
    set original [get_property $cell ref_name]
    set best $original
    set best_slack [get_property [port_path $port] slack]
    foreach candidate [allowed_sizes $original $sequential] {
      replace_cell $cell $candidate
      set slack [get_property [port_path $port] slack]
      if {$slack > $best_slack + 1.0 && [get_property $pin slack_min] >= $::HOLD_REPAIR_MARGIN
          && [sta::worst_slack -max] >= $::block_worst} {
        set best $candidate
        set best_slack $slack
      }
    }
    replace_cell $cell $best
    if {$best ne $original} {
      lappend ::resized [get_full_name $cell]
      incr changed
      utl::info FLW 95 [format "%s: %s from %s to %s, slack %.1f ps" $name [get_full_name $cell] \
        $original $best $best_slack]
    }
  }
  return $changed
}

# Sizing one endpoint's path can leave another endpoint of the same port worst, hence the rounds.
set resized {}
global_route -start_incremental
foreach port [get_ports [concat [all_inputs] [all_outputs]]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output} || [port_path $port] eq ""} {
    continue
  }
  set floor [port_floor [$block findBTerm $name] $direction]
  for {set round 0} {$round < $PORT_PATH_SIZING_ROUNDS} {incr round} {
    set whole [expr {[get_property [port_path $port] slack] < $floor + $PORT_PATH_SIZING_MARGIN}]
    if {(!$whole && ($direction eq "input" || $round > 0)) || [size_port_path $port $whole] == 0} {
      break
    }
  }
}
utl::info FLW 96 "[llength $resized] cells on port paths resized"

# LEGALIZATION AND ROUTING
# Only the resized cells move, and only their nets are routed again. A resized port register is fixed again
# where legalization leaves it.
set locked {}
set firm {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {[$inst getName] in $resized} {
    if {$status eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $firm {
  $inst setPlacementStatus FIRM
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
  utl::error FLW 97 "port path sizing left $route_violations router violations, see $REPORTS_DIR/5_3_route_drc.rpt"
}
set antenna_violations [check_antennas -report_file $REPORTS_DIR/5_3_antenna.rpt]
if {$antenna_violations > 0} {
  utl::error FLW 98 "$antenna_violations nets break the antenna rules after port path sizing"
}
write_db $RESULTS_DIR/5_3_port_paths.odb

# EXTRACTED TIMING
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $RESULTS_DIR/5_3_port_paths.spef
read_spef $RESULTS_DIR/5_3_port_paths.spef
report_layout_stage "after port path sizing, extracted"

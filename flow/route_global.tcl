source [file join [file dirname [info script]] settings.tcl]
source $FLOW_DIR/floorplan_checks.tcl
source $FLOW_DIR/route_common.tcl
set_thread_count $LAYOUT_THREADS

# READ DESIGN
read_layout_design $RESULTS_DIR/4_cts.odb
set ::clock_tree_built 1
read_mode_constraints

# PIN ACCESS AT THE ENGINE LINES
# The register files' pins lie 0.144 um apart on one edge, and some end next to the macro's own M4 supply bars.
# Reached by a via, a pin gets a metal patch that runs into the bar (shorts and end-of-line faults at every sixth
# pin or so of the 128x64 line). M5 is therefore kept out of a strip along the pin edge, so that every pin is
# reached on M4 from outside the macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_layer [[ord::get_db_tech] findLayer $PIN_EDGE_KEEPOUT_LAYER]
foreach inst [$block getInsts] {
  if {![string match $PIN_EDGE_KEEPOUT_MASTERS [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set outside [expr {round($PIN_EDGE_KEEPOUT_OUTSIDE * $dbu)}]
  set inside [expr {round($PIN_EDGE_KEEPOUT_INSIDE * $dbu)}]
  if {[$inst getOrient] in {MY R180}} {
    odb::dbObstruction_create $block $strip_layer \
      [expr {[$box xMax] - $inside}] [$box yMin] [expr {[$box xMax] + $outside}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $strip_layer \
      [expr {[$box xMin] - $outside}] [$box yMin] [expr {[$box xMin] + $inside}] [$box yMax]
  }
}

# GLOBAL ROUTE
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GLOBAL_ROUTE_ADJUSTMENT
global_route -congestion_report_file $REPORTS_DIR/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
# The port budgets count from the register whose clock arrival lies nearest the mean when the constraints are
# read. Read before any wire had its parasitics, they took a register that the routed tree puts off the mean, and
# repair on them left dl_tdata[15] 3.6 ps short of hold at FF in pimc8's sign-off; read again on the global
# routes, they take one near the mean of the routed tree, as sign-off does.
read_mode_constraints
report_layout_stage "after global route"

# REPAIR ON GLOBAL ROUTES
# Wires now have their real layers and detours, so setup and hold are repaired again before detailed routing.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_REPAIR_MARGIN

# Input paths are sized for hold on placement parasitics, with the clock wires on M5 as the tree was built. The
# global routes put the east edge's clock branch 12 to 15 ps later than extraction does, and sized on them the
# port registers' inputs took two or three hold buffers more than the routed layout needs.
set_wire_rc -clock -layer $CTS_CLOCK_WIRE_LAYER
repair_input_hold -placement
estimate_parasitics -global_routing
set guarded [guard_input_paths]
repair_timing -hold -hold_margin $HOLD_REPAIR_MARGIN
unset_dont_touch $guarded
repair_input_hold -placement
estimate_parasitics -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $REPORTS_DIR/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
report_layout_stage "after repair on global routes"

# ANTENNAS
# The platform's technology LEF states no antenna rules, so this check can find nothing; it stays in so that a
# platform with rules stops here.
set antenna_violations [check_antennas -report_file $REPORTS_DIR/5_1_antenna.rpt]
if {$antenna_violations > 0} {
  utl::error FLW 82 "$antenna_violations nets break the antenna rules after global route"
}

# CHECKS
global_connect
check_placement -verbose -report_file_name $REPORTS_DIR/5_1_check_placement.rpt
check_constraints $REPORTS_DIR/5_1_check_setup.rpt
check_supply_pins 0
report_clock_arrivals $REPORTS_DIR/5_1_clock_arrivals.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $REPORTS_DIR/5_1_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $REPORTS_DIR/5_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $REPORTS_DIR/5_1_electrical.rpt

write_db $RESULTS_DIR/5_1_global_route.odb

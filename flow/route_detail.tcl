source [file join [file dirname [info script]] settings.tcl]
source $FLOW_DIR/floorplan_checks.tcl
source $FLOW_DIR/route_common.tcl
set_thread_count $LAYOUT_THREADS

# READ DESIGN
read_layout_design $RESULTS_DIR/5_1_global_route.odb
set ::clock_tree_built 1
read_mode_constraints

# DETAILED ROUTE
detailed_route \
  -output_drc $REPORTS_DIR/5_2_route_drc.rpt \
  -droute_end_iter $DETAILED_ROUTE_ITERATIONS \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -verbose 1

set route_violations [count_route_violations $REPORTS_DIR/5_2_route_drc.rpt]
utl::info FLW 84 "$route_violations router violations left"

set antenna_violations [check_antennas -report_file $REPORTS_DIR/5_2_antenna.rpt]
if {$antenna_violations > 0} {
  utl::error FLW 83 "$antenna_violations nets break the antenna rules after detailed route"
}

if {$route_violations > 0} {
  write_db $RESULTS_DIR/5_route_failed.odb
  utl::error FLW 85 "detailed route left $route_violations violations, see $REPORTS_DIR/5_2_route_drc.rpt"
}

# The database is written before extraction, which drops the router's patches from the session.
write_db $RESULTS_DIR/5_route.odb

# EXTRACTED TIMING
# The platform has one set of extraction rules, so every scene reads the same parasitics.
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $RESULTS_DIR/5_route.spef
read_spef $RESULTS_DIR/5_route.spef
report_layout_stage "after detailed route, extracted"
report_clock_arrivals $REPORTS_DIR/5_2_clock_arrivals.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $REPORTS_DIR/5_2_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $REPORTS_DIR/5_2_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $REPORTS_DIR/5_2_electrical.rpt

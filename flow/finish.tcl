source [file join [file dirname [info script]] settings.tcl]
source $FLOW_DIR/floorplan_checks.tcl
source $FLOW_DIR/route_common.tcl
set_thread_count $LAYOUT_THREADS

# READ DESIGN
read_layout_design $RESULTS_DIR/5_3_port_paths.odb
set ::clock_tree_built 1
read_mode_constraints

# FILL
# Decap cells placed after routing can break spacing to the wires above them, so the router checks the result.
filler_placement $FILL_CELLS
global_connect

# CHECKS
check_placement -verbose -report_file_name $REPORTS_DIR/6_check_placement.rpt
check_supply_pins 0
detailed_route -check_only -output_drc $REPORTS_DIR/6_route_drc.rpt
set route_violations [count_route_violations $REPORTS_DIR/6_route_drc.rpt]
if {$route_violations > 0} {
  utl::error FLW 86 "$route_violations router violations after fill, see $REPORTS_DIR/6_route_drc.rpt"
}

# OUTPUTS
# Written before extraction, which drops the router's patches from the session. The netlist leaves out cells
# with no logic (taps and fillers).
write_db $RESULTS_DIR/6_final.odb
write_def $RESULTS_DIR/final.def
write_verilog -remove_cells $PHYSICAL_ONLY_CELLS $RESULTS_DIR/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $RESULTS_DIR/final.spef
read_spef $RESULTS_DIR/final.spef
report_layout_stage "final"
report_clock_arrivals $REPORTS_DIR/6_clock_arrivals.rpt
report_clock_skew > $REPORTS_DIR/6_clock_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $REPORTS_DIR/6_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $REPORTS_DIR/6_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $REPORTS_DIR/6_electrical.rpt

source [file join [file dirname [info script]] settings.tcl]
source $FLOW_DIR/floorplan_checks.tcl
source $FLOW_DIR/route_common.tcl
set_thread_count $LAYOUT_THREADS

# READ DESIGN
# Parasitics default to the flow's own extraction; sign-off's (ECO_SPEF) can stand in for them.
read_layout_design $RESULTS_DIR/6_final.odb
set ::clock_tree_built 1
read_mode_constraints
read_spef [setting_from_env ECO_SPEF $RESULTS_DIR/final.spef]
report_layout_stage "before the repair round"

# REPAIR ROUND
# Only new and resized cells move in legalization: every other cell is locked around it.
remove_fillers
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin $SETUP_REPAIR_MARGIN
repair_timing -hold -hold_margin $HOLD_REPAIR_MARGIN
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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
  -output_drc $REPORTS_DIR/6_eco_route_drc.rpt \
  -droute_end_iter $DETAILED_ROUTE_ITERATIONS \
  -verbose 1
set route_violations [count_route_violations $REPORTS_DIR/6_eco_route_drc.rpt]
if {$route_violations > 0} {
  utl::error FLW 89 "the repair round left $route_violations router violations, see $REPORTS_DIR/6_eco_route_drc.rpt"
}

# FILL
filler_placement $FILL_CELLS
global_connect
check_placement -verbose -report_file_name $REPORTS_DIR/6_eco_check_placement.rpt
check_supply_pins 0
detailed_route -check_only -output_drc $REPORTS_DIR/6_eco_fill_drc.rpt
set route_violations [count_route_violations $REPORTS_DIR/6_eco_fill_drc.rpt]
if {$route_violations > 0} {
  utl::error FLW 90 "$route_violations router violations after fill, see $REPORTS_DIR/6_eco_fill_drc.rpt"
}

# OUTPUTS
write_db $RESULTS_DIR/6_final.odb
write_def $RESULTS_DIR/final.def
write_verilog -remove_cells $PHYSICAL_ONLY_CELLS $RESULTS_DIR/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $RESULTS_DIR/final.spef
read_spef $RESULTS_DIR/final.spef
report_layout_stage "after the repair round"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $REPORTS_DIR/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $REPORTS_DIR/6_eco_hold.rpt

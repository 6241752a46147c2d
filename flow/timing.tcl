source [file join [file dirname [info script]] settings.tcl]
source $FLOW_DIR/floorplan_checks.tcl
set_thread_count $THREADS

set mode [setting_from_env TIMING_MODE func]
set stage [setting_from_env TIMING_STAGE 3_place]

# READ DESIGN
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $RESULTS_DIR/$stage.odb
read_checked_sdc $CONSTRAINTS_DIR/$mode.sdc
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# CHECKS
check_constraints $REPORTS_DIR/${stage}_${mode}_check_setup.rpt

# TIMING
# Clocks are still ideal here, so hold is shown for reference only. Times are in the cell libraries' ps.
estimate_parasitics -placement
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
utl::info FLW 50 [format "%s %s: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $stage $mode \
  $setup_wns $setup_tns $hold_wns]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $REPORTS_DIR/${stage}_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 > $REPORTS_DIR/${stage}_${mode}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $REPORTS_DIR/${stage}_${mode}_electrical.rpt

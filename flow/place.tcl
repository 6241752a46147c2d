source [file join [file dirname [info script]] settings.tcl]
source $FLOW_DIR/floorplan_checks.tcl
source $FLOW_DIR/place_scan_description.tcl
source $FLOW_DIR/place_port_registers.tcl
set_thread_count $THREADS

# READ DESIGN
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $RESULTS_DIR/2_floorplan.odb
read_checked_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

proc report_stage {label} {
  utl::info FLW 40 [format "%s: worst setup slack %.1f ps, TNS %.1f ps, %d instances, cell area %.0f um2" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [llength [[ord::get_db_block] getInsts]] \
    [expr {[rsz::design_area] * 1e12}]]
}

# PORT REGISTERS
set port_registers [place_port_registers]

# GLOBAL PLACEMENT
# The scan enable's 8,866 loads would otherwise be buffered by the placer's timing-driven repair, since the net is
# over every load limit; its tree is built by the stitching below instead, and kept from repair after.
[[ord::get_db_block] findNet $SCAN_ENABLE_PORT] setDoNotTouch 1
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY
release_port_registers $port_registers

# SCAN CHAINS
source $FLOW_DIR/place_scan_stitch.tcl

# CHECKS
# The flow stops here on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# open supply pin.
check_constraints $REPORTS_DIR/3_1_check_setup.rpt
check_macro_placement
check_supply_pins 1

estimate_parasitics -placement
report_stage "after global placement"
write_db $RESULTS_DIR/3_1_global_place.odb
write_def $RESULTS_DIR/3_1_global_place.def

# ELECTRICAL REPAIR
# Buffers any net over its slew, load or fanout limit, the scan enable tree included, then legalizes.
repair_design
detailed_placement
fix_port_registers $port_registers
estimate_parasitics -placement
report_stage "after electrical repair"

# SETUP REPAIR
# One pass against the ideal clock of the func mode; the repair aims a little past the margin for wires to come.
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
detailed_placement
estimate_parasitics -placement
report_stage "after setup repair"

# FINAL CHECKS
# Repair adds buffers, whose supply pins join the grid only through the global connections.
global_connect
check_placement -verbose -report_file_name $REPORTS_DIR/3_place_check_placement.rpt
check_constraints $REPORTS_DIR/3_place_check_setup.rpt
check_macro_placement
check_supply_pins 0

write_scan_description $SCAN_CHAINS_FILE $scan_description

write_db $RESULTS_DIR/3_place.odb
write_def $RESULTS_DIR/3_place.def
write_verilog $RESULTS_DIR/3_place.v

# OTHER MODES
# Each mode's constraints are read in a mode of their own only to find queries that match nothing. Their timing
# is reported by timing.tcl, one session a mode.
foreach mode $MODES {
  if {"$CONSTRAINTS_DIR/$mode.sdc" ne $SDC_FILE} {
    set_mode $mode
    read_checked_sdc $CONSTRAINTS_DIR/$mode.sdc
  }
}

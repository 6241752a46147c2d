source [file join [file dirname [info script]] settings.tcl]
source $FLOW_DIR/floorplan_checks.tcl
source $FLOW_DIR/route_common.tcl
set_thread_count $LAYOUT_THREADS

# READ DESIGN
read_layout_design $RESULTS_DIR/3_place.odb
read_mode_constraints

# PORT BUFFERS
# Every switching port gets a buffer of its own next to the pin, so that the outside load and drive meet one known
# cell. Ports whose only cell is already a buffer or inverter keep it; clock ports are left to the tree.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $PORT_BUFFER]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $PORT_BUFFER_SKIP} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] == 1 && [regexp {^(BUF|INV)} [lindex $cells 0]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell $PORT_BUFFER -buffer_name port_in_buffer -net_name port_in_net
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  } else {
    # The port keeps its own net and the logic moves to a new one: a netlist written from the DEF joins nets
    # that share a port's name, which would short the buffer's input to its output.
    set inner_net [odb::dbNet_create $block "port_out_net_$port_buffers"]
    set buffer [odb::dbInst_create $block $buffer_master "port_out_buffer_$port_buffers"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  # Timing repair removes a buffer on a path that is bounded only by set_max_delay (rst_n, trst_n).
  $buffer setDoNotTouch 1
  incr port_buffers
}
utl::info FLW 88 "$port_buffers ports got a buffer"
global_connect
detailed_placement

# CLOCK TREES
# The platform's clock wire estimate is 51 ohm/um; the tree is routed on M5 and above, at about 19.
set_wire_rc -clock -layer $CTS_CLOCK_WIRE_LAYER
clock_tree_synthesis \
  -root_buf $CTS_ROOT_BUFFER \
  -buf_list $CTS_BUFFERS \
  -max_skew $CTS_MAX_SKEW \
  -max_slew $CTS_MAX_SLEW
report_cts -out_file $REPORTS_DIR/4_cts_tree.rpt

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_layout_stage "after clock tree"
report_clock_arrivals $REPORTS_DIR/4_cts_clock_arrivals.rpt

# SETUP AND HOLD REPAIR
# Hold is repaired in every mode: in shift the tester runs tck in step with clk, so paths from the TAP's
# registers into the core and out to the scan outputs have a hold check there and nowhere else.
repair_timing -setup -setup_margin $SETUP_REPAIR_MARGIN
detailed_placement
estimate_parasitics -placement
report_layout_stage "after setup repair"

# Input paths get their hold buffers at global route only. Here the clock wires are estimated on M5 alone, which
# puts the port registers 25 to 30 ps further behind the mean clock arrival than the routed tree does, and
# buffers sized now leave the routed input paths 20 to 35 ps over the hold margin at FF.
set guarded [guard_input_paths]
repair_timing -hold -hold_margin $HOLD_REPAIR_MARGIN
unset_dont_touch $guarded
detailed_placement
estimate_parasitics -placement
report_layout_stage "after hold repair"

# FINAL CHECKS
global_connect
check_placement -verbose -report_file_name $REPORTS_DIR/4_cts_check_placement.rpt
check_constraints $REPORTS_DIR/4_cts_check_setup.rpt
check_supply_pins 0
report_clock_arrivals $REPORTS_DIR/4_cts_clock_arrivals.rpt
report_clock_skew > $REPORTS_DIR/4_cts_clock_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $REPORTS_DIR/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $REPORTS_DIR/4_cts_hold.rpt

write_db $RESULTS_DIR/4_cts.odb
write_def $RESULTS_DIR/4_cts.def

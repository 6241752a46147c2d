# DESIGN AND PATHS
set FLOW_DIR [file dirname [file normalize [info script]]]
set PROJECT_DIR [file dirname $FLOW_DIR]

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The six-term block pimc builds into build/, the eight-term derivative pimc8 into build/pimc8/.
set DESIGN_NAME [setting_from_env LEVEL pimc]
set BUILD_DIR [expr {$DESIGN_NAME eq "pimc" ? "$PROJECT_DIR/build" : "$PROJECT_DIR/build/$DESIGN_NAME"}]

set FLOW_HOME [setting_from_env FLOW_HOME /opt/orfs/flow]
set PLATFORM_DIR [setting_from_env PLATFORM_DIR $FLOW_HOME/platforms/asap7]
set RESULTS_DIR [setting_from_env RESULTS_DIR $BUILD_DIR/pnr]
set REPORTS_DIR $RESULTS_DIR/reports
set SYNTH_NETLIST_FILES [setting_from_env SYNTH_NETLIST_FILES $BUILD_DIR/synth/$DESIGN_NAME.v]
set CONSTRAINTS_DIR [setting_from_env CONSTRAINTS_DIR $PROJECT_DIR/constraints]
set MODES {func shift capture}
set SDC_FILE $CONSTRAINTS_DIR/func.sdc
set THREADS 4

file mkdir $RESULTS_DIR $REPORTS_DIR

# LIBRARIES
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set VT_TAGS {R L SL}
set SC_LEF {}
foreach vt $VT_TAGS {
  lappend SC_LEF $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set MACRO_NAMES {
  fakeram_256x128 fakeram7_64x256 fakeram_256x64
  fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
}
set ADDITIONAL_LEFS {}
set MACRO_LIB_FILES {}
foreach macro $MACRO_NAMES {
  lappend ADDITIONAL_LEFS $PLATFORM_DIR/lef/$macro.lef
  lappend MACRO_LIB_FILES $PLATFORM_DIR/lib/NLDM/$macro.lib
}

proc cell_lib_files {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $::PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    lappend files $::PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return [lsort -unique $files]
}
set SLOW_LIB_FILES [concat [cell_lib_files SS] $MACRO_LIB_FILES]
set TYPICAL_LIB_FILES [concat [cell_lib_files TT] $MACRO_LIB_FILES]

# Single-fin and half-size cells are kept out as the platform does. Scan flops, lockup latches and clock gates are
# placed by the flow's own scripts and are never chosen by repair.
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* DHL*}

# FLOORPLAN
# Utilization counts standard cells after scan insertion, plus macros, over the core.
set CORE_UTILIZATION 54
set CORE_ASPECT_RATIO [expr {1.0 / 1.5}]
set CORE_MARGIN 2.16
set PLACE_SITE asap7sc7p5t

# MACROS
# The 256x128 macros stand along the north edge in back-to-back pairs: basis window west, weight store east.
# Instances are found by master and by these name patterns.
set BASIS_WINDOW_PATTERN *u_bw*
set WEIGHT_STORE_PATTERN *u_ws*
set SPECTRA_PATTERN *spectra*
set UPLINK_DELAY_PATTERN *uplink*
set LINE_PATTERNS {*line128* *line64* *line32*}
set MACRO_HALO 2.16
set LINE_SPACING 20.0
set MACRO_GRID_X 0.048
set MACRO_GRID_Y 0.270

# A row piece narrower than this beside a macro gets no tap, so macros sit flush with an edge or leave more.
set MIN_ROW_PIECE 14.0

# PIN PLAN
# Each group is placed in the order given, on one layer, two tracks apart: from south to north on the west and
# east edges (bit 0 southmost), from west to east on the south edge (chain 0 westmost). floorplan.tcl sets where
# each group starts. A range name[first:last] stands for its bits in that order.
set IO_PLACER_H M4
set IO_PLACER_V M5
set PIN_PITCH_TRACKS 2
set PIN_GROUPS {
  downlink   west  M4 {dl_tdata[0:63] dl_tuser dl_tvalid dl_tready}
  uplink_in  east  M4 {ul_in_tdata[0:31] ul_in_tvalid ul_in_tready}
  uplink_out east  M4 {ul_out_tdata[0:31] ul_out_tuser ul_out_tvalid}
  test       south M5 {rst_n test_mode scan_en}
  clock      south M5 {clk}
  tap        south M5 {trst_n tck tms tdi tdo}
}
set WEST_PINS {dl_tdata* dl_tuser dl_tvalid dl_tready}
set EAST_PINS {ul_in_tdata* ul_in_tvalid ul_in_tready ul_out_tdata* ul_out_tuser ul_out_tvalid}
set SOUTH_PINS {clk rst_n tck tms tdi tdo trst_n scan_in* scan_out* scan_en test_mode}

# TAPS
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# POWER GRID
# Widths and pitches in microns, sized by the IR estimate on the placed floorplan. M8 and M9 carry power only, so
# their straps are as wide as the kit allows without double cuts, and M6 and M7 give up about a fifth of their
# tracks. The macros' M4 bars get an M5 pair every 1.08 um, since the engine lines draw several mW each.
set PDN_RAIL_WIDTH 0.018
set PDN_M5_WIDTH 0.12
set PDN_M5_SPACING 0.072
set PDN_M5_PITCH 5.4
set PDN_M6_WIDTH 0.288
set PDN_M6_SPACING 0.096
set PDN_M6_PITCH 2.7
set PDN_M7_WIDTH 0.544
set PDN_M7_SPACING 0.48
set PDN_M7_PITCH 5.4
set PDN_M8_WIDTH 1.6
set PDN_M8_SPACING 1.0
set PDN_M8_PITCH 5.2
set PDN_M9_WIDTH 1.6
set PDN_M9_SPACING 1.0
set PDN_M9_PITCH 5.2
set PDN_MACRO_M5_PITCH 1.08

# Core straps stop this far from a macro, inside the rows' keep-out, so that the rails next to it still get vias.
set PDN_MACRO_HALO 1.0

# The kit's deck wants 45 nm between V6 cuts and pdngen's default arrays stand 34 nm apart, and V8 arrays at the
# default pitch fail the GDS wire check.
set PDN_V6_CUT_PITCH 0.078
set PDN_V8_CUT_PITCH 0.114

# SCAN
set SCAN_CHAINS 16
set SCAN_SWAP_MAP {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set SCAN_MAIN_CLOCK clk
set SCAN_ENABLE_PORT scan_en
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set LOCKUP_LATCH_RISING DLLx1_ASAP7_75t_L
set LOCKUP_LATCH_FALLING DHLx1_ASAP7_75t_L
set SYNCHRONIZER_FIRST_STAGE *sync_first_q*
set SCAN_ENABLE_BUFFER BUFx4f_ASAP7_75t_L
set SCAN_ENABLE_CHAIN_BUFFER BUFx12f_ASAP7_75t_L
set SCAN_ENABLE_ROOT_BUFFER BUFx12f_ASAP7_75t_L
set SCAN_ENABLE_LEAF_FANOUT 32
set SCAN_ENABLE_BRANCHES 4
set SCAN_CHAINS_FILE $RESULTS_DIR/scan_chains.json

# SPARE CELLS AND REVISION TIES
# One group of spares a tile, at the free place nearest the centre of the tile's rows, cells abutted in this order.
# Groups keep SPARE_PIN_KEEPOUT from every macro edge that carries signal pins, where the hold buffers and pin
# access go. The revision tie pairs stand in one row REVISION_TIE_OFFSET north of the TAP pins.
set SPARE_CELLS {
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0  NOR2x1_ASAP7_75t_L
  nor2_1  NOR2x1_ASAP7_75t_L
  aoi22   AOI22x1_ASAP7_75t_L
  ao22    AO22x1_ASAP7_75t_L
  inv_0   INVx2_ASAP7_75t_L
  inv_1   INVx2_ASAP7_75t_L
  buf_0   BUFx2_ASAP7_75t_L
  buf_1   BUFx2_ASAP7_75t_L
  flop    SDFHx1_ASAP7_75t_L
  tielo   TIELOx1_ASAP7_75t_L
}
set SPARE_PREFIX spare
set SPARE_PATTERN ${SPARE_PREFIX}_*
set SPARE_PIN_KEEPOUT 8.0
set SPARE_REACH 25.0
set SPARE_REACH_GRID 1.0
set REVISION_PIN_GROUP tap
set REVISION_TIE_OFFSET 8.0

# PLACEMENT
set PLACE_DENSITY 0.62
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set SETUP_SLACK_MARGIN 0.0

# PORT REGISTERS
# The interface note has every east-edge port meet a register next to its pin. The 68 east port registers stand
# in three columns, 1.5, 5.0 and 8.5 um in from the core edge, on every other row level with the pins, and the
# floorplan check holds each within PORT_REGISTER_REACH of its pin (register centre to pin, in x plus y).
set PORT_REGISTER_EDGES {east}
set PORT_REGISTER_COLUMNS 3
set PORT_REGISTER_COLUMN_STEP 3.5
set PORT_REGISTER_EDGE_GAP 1.5
set PORT_REGISTER_ROW_STEP 2
set PORT_REGISTER_REACH 15.0

# IR ESTIMATE
# Power at the typical corner. Each macro counts at the larger of its Liberty power and its figure below.
set IR_SUPPLY_VOLTAGE 0.7
set IR_BUDGET_PCT 2.4
set IR_INPUT_ACTIVITY 0.2
set IR_GLOBAL_ACTIVITY 0.15
set IR_MACRO_POWER_W {
  fakeram_256x128 0.0025
  fakeram7_64x256 0.0025
  fakeram_256x64 0.0015
  fakeregfile_128x64 0.0015
  fakeregfile_64x64 0.0015
  fakeregfile_32x46 0.0015
}
set BUMP_PITCH 50.0
set BUMP_SIZE 16.0

# M8 and M9 have no resistance in the platform. These are the extraction rules' values, in the units of the
# platform's other layers.
set M8_RESISTANCE 8.4e-3
set M9_RESISTANCE 8.9e-3

# CORNERS AFTER PLACEMENT
# From the clock tree on, setup is repaired at the slow corner and hold at both. The platform ships the RVT
# SIMPLE library at FF twice under two file names with the same content, so one copy is read.
set FAST_LIB_FILES [concat [lsearch -all -inline -not [cell_lib_files FF] *_250407.lib.gz] $MACRO_LIB_FILES]
set LAYOUT_THREADS 8

# PORT BUFFERS
set PORT_BUFFER BUFx4_ASAP7_75t_L
set PORT_BUFFER_SKIP {clk tck}

# CLOCK TREE
# The tree is built of SLVT buffers, so that its insertion delay, and the 5% derate on it, stay small. Slew is
# aimed at the slow corner, which leaves margin under the 60 ps that sign-off allows at typical.
set CTS_BUFFERS {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set CTS_ROOT_BUFFER BUFx24_ASAP7_75t_SL
set CTS_MAX_SKEW 30
set CTS_MAX_SLEW 55
set CTS_CLOCK_WIRE_LAYER M5
set SETUP_REPAIR_MARGIN 10
set HOLD_REPAIR_MARGIN 10

# PORT PATHS
# At SS a sharp edge at the port buffer's input is under 50 ps (an x2 inverter into a few microns of wire). A
# port within PORT_PATH_SIZING_MARGIN of its floor has every cell of its path sized, its register among them,
# which may take the sizes of the scan twins that the scan swap makes and the valid's clear flop. The floors of
# each level, PORT_PATH_FLOORS, stand in its own settings.
set OUTPUT_PATH_MAX_SLEW 50
set PORT_PATH_SIZING_MARGIN 20.0
set PORT_PATH_SIZING_ROUNDS 4
set PORT_REGISTER_SIZES {SDFHx1 SDFHx2 SDFHx3 DFFASRHQNx1}

# HOLD ON INPUT PATHS
# The guard lies above the setup slack of every input path on clk in func and capture, and far below that of
# scan_en in shift.
set INPUT_HOLD_BUFFER BUFx2_ASAP7_75t_R
set INPUT_PATH_GUARD 400

# The input paths are sized on placement parasitics, which read their hold up to 5 ps better than extraction
# (dl_tdata[58] into u_dl_port.beat[58]: 5.3 ps in the flow's final timing, 0.8 ps at sign-off), so they get
# 6 ps over the general margin.
set INPUT_HOLD_MARGIN 16

# GLOBAL ROUTING
# Clock nets stay on M4 and above, where the tree's wire estimate was made. Each routing layer gives up a quarter
# of its tracks in the global router's count, for what the detailed router needs around pins and vias.
set MIN_CLOCK_ROUTING_LAYER M4
set GLOBAL_ROUTE_ADJUSTMENT 0.25

# Routing keep-out along the pin edge of the register files, outside and inside the macro, in microns.
set PIN_EDGE_KEEPOUT_MASTERS fakeregfile_*
set PIN_EDGE_KEEPOUT_LAYER M5
set PIN_EDGE_KEEPOUT_OUTSIDE 0.04
set PIN_EDGE_KEEPOUT_INSIDE 0.10

# DETAILED ROUTING
set DETAILED_ROUTE_ITERATIONS 64
set EXTRACTION_RULES $PLATFORM_DIR/rcx_patterns.rules

# FINISHING
# Every row gap takes a filler of its neighbours' threshold flavour, so all three are offered. Decap cells fill
# the wide gaps, which keeps the instance count of the fill down.
set FILL_CELLS {}
foreach vt $VT_TAGS {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend FILL_CELLS ${cell}_ASAP7_75t_$vt
  }
}
set PHYSICAL_ONLY_CELLS [concat $TAP_CELL_NAME $FILL_CELLS]

# LEVEL
# Outline, north macro row, spare grid and revision ties of the level being built.
source $FLOW_DIR/levels/$DESIGN_NAME.tcl

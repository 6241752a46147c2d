# CLOCK TREE, ROUTING AND FINISHING
PYTHON_EXE ?= python3
ROUTE_COMMON = flow/settings.tcl $(LEVEL_SETTINGS) flow/floorplan_checks.tcl flow/route_common.tcl $(SDC_FILES)
CTS_DB = $(PNR_DIR)/4_cts.odb
GLOBAL_ROUTE_DB = $(PNR_DIR)/5_1_global_route.odb
ROUTED_DB = $(PNR_DIR)/5_route.odb
PORT_SIZING_DB = $(PNR_DIR)/5_3_port_paths.odb
FINAL_DB = $(PNR_DIR)/6_final.odb
FINAL_DEF = $(PNR_DIR)/final.def
FINAL_NETLIST = $(PNR_DIR)/final.v
FINAL_SPEF = $(PNR_DIR)/final.spef
FINAL_GDS = $(PNR_DIR)/final.gds
ROUTED_PICTURE = runs/$(LEVEL)_routed.png
MACRO_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

cts: $(CTS_DB)

route: $(ROUTED_DB)

finish: $(FINAL_DEF)

gds: $(FINAL_GDS)

picture-routed: $(FINAL_DEF)
	RESULTS_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/finish_picture.tcl \
	  > $(PNR_DIR)/picture_routed.log 2>&1 || { tail -20 $(PNR_DIR)/picture_routed.log; false; }
	convert $(ROUTED_PICTURE) -resize 480x -colors 256 $(ROUTED_PICTURE:.png=_small.png)

$(CTS_DB): $(PLACED_DEF) flow/cts.tcl $(ROUTE_COMMON)
	RESULTS_DIR=$(PNR_DIR) $(PNR_TOOL) -log $(PNR_DIR)/cts.log flow/cts.tcl

$(GLOBAL_ROUTE_DB): $(CTS_DB) flow/route_global.tcl $(ROUTE_COMMON)
	RESULTS_DIR=$(PNR_DIR) $(PNR_TOOL) -log $(PNR_DIR)/route_global.log flow/route_global.tcl

$(ROUTED_DB): $(GLOBAL_ROUTE_DB) flow/route_detail.tcl $(ROUTE_COMMON)
	RESULTS_DIR=$(PNR_DIR) $(PNR_TOOL) -log $(PNR_DIR)/route_detail.log flow/route_detail.tcl

$(PORT_SIZING_DB): $(ROUTED_DB) flow/route_port_paths.tcl flow/place_port_registers.tcl $(ROUTE_COMMON)
	RESULTS_DIR=$(PNR_DIR) $(PNR_TOOL) -log $(PNR_DIR)/route_port_paths.log flow/route_port_paths.tcl

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) &: $(PORT_SIZING_DB) flow/finish.tcl $(ROUTE_COMMON)
	RESULTS_DIR=$(PNR_DIR) $(PNR_TOOL) -log $(PNR_DIR)/finish.log flow/finish.tcl

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --out $@ $(addprefix --lef ,$(MACRO_LEFS)) > $(PNR_DIR)/gds.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/gds.log; false; }

# IR ESTIMATE
# Static drop on the placed floorplan, before routing, which sizes the grid. It also writes sign-off's feed points
# for the level's bumps (reports/ir_power_sources.toml).
ir-estimate: $(PLACED_DEF) flow/ir_estimate.tcl
	RESULTS_DIR=$(PNR_DIR) $(PNR_TOOL) -log $(PNR_DIR)/ir_estimate.log flow/ir_estimate.tcl

# REPAIR ROUND ON THE ROUTED BLOCK
# Updates the final database, DEF, netlist and parasitics in place; ECO_SPEF may name sign-off's parasitics.
eco: $(FINAL_DEF)
	RESULTS_DIR=$(PNR_DIR) $(PNR_TOOL) -log $(PNR_DIR)/eco.log flow/eco.tcl

# TIMING AFTER ROUTING
# Every mode and corner on the extracted layout, without the rest of sign-off.
signoff-timing: $(FINAL_DEF) $(FINAL_GDS)
	$(SIGNOFF) --only slack,electrical,clocks --out build/signoff/timing

.PHONY: cts route finish gds picture-routed ir-estimate eco signoff-timing

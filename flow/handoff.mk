# HAND-OFF VIEWS
# Views for chip integration, written from the final database in HANDOFF_FROM (the base layout's folder, or the
# functional ECO's) into HANDOFF_DIR. Each session runs on THREADS threads, so the rules are meant to run one
# after another. Every view carries the level's cell name, so that both blocks' views can sit in one library.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_FROM ?= $(PNR_DIR)
HANDOFF_CELL = $(LEVEL)
HANDOFF_DB = $(HANDOFF_FROM)/6_final.odb
HANDOFF_DEF = $(HANDOFF_FROM)/final.def
HANDOFF_GDS = $(HANDOFF_FROM)/final.gds
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift capture
HANDOFF_ENV = RESULTS_DIR=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_COMMON = flow/settings.tcl $(LEVEL_SETTINGS) flow/handoff_common.tcl
TECH_LEF_FILE = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

HANDOFF_NETLISTS = $(HANDOFF_DIR)/$(HANDOFF_CELL).v $(HANDOFF_DIR)/$(HANDOFF_CELL)_pg.v
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_CELL)_$(corner).spef)
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_DIR)/$(HANDOFF_CELL)_$(mode)_$(corner).lib))
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(HANDOFF_CELL)_$(mode).sdc)
HANDOFF_PINS = $(HANDOFF_DIR)/$(HANDOFF_CELL)_pins.csv $(HANDOFF_DIR)/pins.rst
HANDOFF_SCAN = $(HANDOFF_DIR)/$(HANDOFF_CELL)_scan.def $(HANDOFF_DIR)/$(HANDOFF_CELL)_scan_cells.csv
HANDOFF_SPARES = $(HANDOFF_DIR)/$(HANDOFF_CELL)_spares.csv
HANDOFF_MBIST = $(HANDOFF_DIR)/$(HANDOFF_CELL)_mbist.csv
HANDOFF_REVISION = $(HANDOFF_DIR)/$(HANDOFF_CELL)_revision.csv
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(HANDOFF_CELL).gds $(HANDOFF_DIR)/$(HANDOFF_CELL).def $(HANDOFF_NETLISTS) \
  $(HANDOFF_DIR)/$(HANDOFF_CELL).lef $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_PINS) $(HANDOFF_SCAN) \
  $(HANDOFF_SPARES) $(HANDOFF_MBIST) $(HANDOFF_REVISION)

# Views that are committed and refreshed from a new final database by handoff-commit: the six-term block's under
# handoff/, as every release has had them, and a derivative's under handoff/LEVEL/ with its MBIST description and
# revision tie list.
HANDOFF_COMMITTED = $(HANDOFF_CELL).lef $(notdir $(HANDOFF_LIBS)) $(HANDOFF_CELL)_pins.csv pins.rst \
  $(HANDOFF_CELL)_spares.csv $(if $(filter pimc,$(LEVEL)),,$(notdir $(HANDOFF_MBIST) $(HANDOFF_REVISION)))
HANDOFF_COMMIT_DIR = handoff$(if $(filter pimc,$(LEVEL)),,/$(LEVEL))

handoff: $(HANDOFF_VIEWS)

# LAYOUT AND NETLISTS
$(HANDOFF_DIR)/$(HANDOFF_CELL).gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_CELL).def: $(HANDOFF_DEF)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_NETLISTS) &: $(HANDOFF_DB) $(HANDOFF_COMMON) flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(PNR_TOOL) -log $(HANDOFF_WORK)/netlist.log flow/handoff_netlist.tcl

# SPARE CELLS
# Every spare cell and revision tie with its place and nets, for whoever plans a metal ECO.
$(HANDOFF_SPARES): $(HANDOFF_DEF) scripts/handoff/spare_cells.py
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/handoff/spare_cells.py $(HANDOFF_DEF) --csv $@

# REVISION TIES
# Each revision bit's pair, the cell that drives the bit and whether its V1 via moves straight onto the other pin.
$(HANDOFF_REVISION): $(HANDOFF_DEF) $(HANDOFF_COMMON) scripts/handoff/revision_ties.py scripts/check_floorplan.py
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/handoff/revision_ties.py $(HANDOFF_DEF) --level $(LEVEL) --csv $@

# MBIST DESCRIPTION
# The macros and their collars as the final database holds them, in the fail-bit order of the RTL, held to the
# table of the level's document.
HANDOFF_MBIST_DOC = doc/$(if $(filter pimc,$(LEVEL)),integration,derivative).rst
$(HANDOFF_MBIST): $(HANDOFF_DB) $(HANDOFF_COMMON) flow/handoff_mbist.tcl scripts/handoff/mbist.py $(RTL_FILES) \
  $(HANDOFF_MBIST_DOC)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(PNR_TOOL) -log $(HANDOFF_WORK)/mbist.log flow/handoff_mbist.tcl
	python3 scripts/handoff/mbist.py --macros $(HANDOFF_WORK)/mbist_macros.txt --top $(LEVEL) \
	  --doc $(HANDOFF_MBIST_DOC) --csv $@

# ABSTRACT
# Read back with the technology LEF in a fresh session; every pin must equal the final DEF's.
$(HANDOFF_DIR)/$(HANDOFF_CELL).lef: $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_COMMON) flow/handoff_lef.tcl \
  scripts/handoff/check_lef.py scripts/handoff/lef_pins.tcl scripts/handoff/def_pins.py
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(PNR_TOOL) -log $(HANDOFF_WORK)/lef.log flow/handoff_lef.tcl
	python3 scripts/handoff/check_lef.py $@ --def $(HANDOFF_DEF) --tech-lef $(TECH_LEF_FILE) --tool "$(PNR_TOOL)" \
	  --cell $(HANDOFF_CELL) --log $(HANDOFF_WORK)/lef_pins.log

# PARASITICS
# Extracted as sign-off extracts them, in OpenROAD from the final DEF. The corners share one set of rules.
$(HANDOFF_DIR)/$(HANDOFF_CELL)_SS.spef: $(HANDOFF_DEF) $(HANDOFF_COMMON) flow/handoff_spef.tcl
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) openroad -no_init -no_splash -exit -threads $(THREADS) flow/handoff_spef.tcl \
	  > $(HANDOFF_WORK)/spef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/spef.log; false; }

$(HANDOFF_DIR)/$(HANDOFF_CELL)_TT.spef $(HANDOFF_DIR)/$(HANDOFF_CELL)_FF.spef: $(HANDOFF_DIR)/$(HANDOFF_CELL)_SS.spef
	cp $< $@

# CONSTRAINTS
# Written with the built tree and read back in a fresh session, which must see no message and the same slacks.
$(HANDOFF_SDCS) $(HANDOFF_WORK)/sdc_slack.txt &: $(HANDOFF_DB) $(HANDOFF_DIR)/$(HANDOFF_CELL)_SS.spef \
  $(HANDOFF_COMMON) flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl flow/route_common.tcl flow/floorplan_checks.tcl $(SDC_FILES)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(PNR_TOOL) -log $(HANDOFF_WORK)/sdc.log flow/handoff_sdc.tcl
	$(HANDOFF_ENV) $(PNR_TOOL) -log $(HANDOFF_WORK)/sdc_check.log flow/handoff_sdc_check.tcl

# TIMING MODELS
# One session for each mode and corner, from the mode's constraints less their driving cells. The stem is the mode
# and the corner, as in func_SS. The constraint files are written together, so every model waits for all three.
HANDOFF_LIBERTY_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(HANDOFF_CELL)_$(mode)_no_drive.sdc)

$(HANDOFF_WORK)/$(HANDOFF_CELL)_%_no_drive.sdc: $(HANDOFF_DIR)/$(HANDOFF_CELL)_%.sdc
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/$(HANDOFF_CELL)_%.lib: $(HANDOFF_DB) $(HANDOFF_DIR)/$(HANDOFF_CELL)_SS.spef $(HANDOFF_LIBERTY_SDCS) \
  $(HANDOFF_COMMON) flow/handoff_liberty.tcl
	$(HANDOFF_ENV) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR_TOOL) -log $(HANDOFF_WORK)/liberty_$*.log flow/handoff_liberty.tcl

# PIN ORDER
$(HANDOFF_PINS) &: $(HANDOFF_DEF) $(HANDOFF_SDCS) scripts/handoff/pin_order.py scripts/handoff/def_pins.py
	python3 scripts/handoff/pin_order.py --def $(HANDOFF_DEF) --sdc $(HANDOFF_DIR)/$(HANDOFF_CELL)_func.sdc \
	  --other-sdc $(filter-out %_func.sdc,$(HANDOFF_SDCS)) --csv $(HANDOFF_DIR)/$(HANDOFF_CELL)_pins.csv \
	  --rst $(HANDOFF_DIR)/pins.rst

# SCAN DESCRIPTION
# Traced through the final database, then held to the netlist and to the description that the shift simulation of
# the own checks reads.
$(HANDOFF_SCAN) &: $(HANDOFF_DB) $(HANDOFF_DIR)/$(HANDOFF_CELL).v $(HANDOFF_COMMON) flow/handoff_scan.tcl \
  scripts/handoff/check_scan.py
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(PNR_TOOL) -log $(HANDOFF_WORK)/scan.log flow/handoff_scan.tcl
	python3 scripts/handoff/check_scan.py $(HANDOFF_DIR)/$(HANDOFF_CELL)_scan.def \
	  --netlist $(HANDOFF_DIR)/$(HANDOFF_CELL).v --top $(HANDOFF_CELL) --layout-chains $(HANDOFF_FROM)/scan_chains.json \
	  --cells-csv $(HANDOFF_DIR)/$(HANDOFF_CELL)_scan_cells.csv

# MODEL AGAINST FLAT TIMING
# Port arcs and clock pin loads of each timing model against flat timing of the routed block in the same mode and
# at the same corner. Every model is compared before a miss fails the rule, so that each gets its verdict.
handoff-compare: $(HANDOFF_LIBS) $(HANDOFF_LIBERTY_SDCS)
	failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_ENV) python3 scripts/handoff/compare_liberty.py --mode $$mode --corner $$corner \
	      --lib $(HANDOFF_DIR)/$(HANDOFF_CELL)_$${mode}_$$corner.lib \
	      --sdc $(HANDOFF_WORK)/$(HANDOFF_CELL)_$${mode}_no_drive.sdc --cell $(HANDOFF_CELL) \
	      --design $(HANDOFF_DB) --spef $(HANDOFF_DIR)/$(HANDOFF_CELL)_SS.spef --tool "$(PNR_TOOL)" \
	      --work $(HANDOFF_WORK) | tee $(HANDOFF_WORK)/compare_$${mode}_$$corner.txt || failed=1; \
	  done; \
	done; \
	exit $$failed

# COMMITTED VIEWS
handoff-commit: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED))
	mkdir -p $(HANDOFF_COMMIT_DIR)
	cp $^ $(HANDOFF_COMMIT_DIR)/

handoff-selftest:
	HANDOFF_LAYOUT_TOOL="$(PNR_TOOL)" tests/cases/handoff/run.sh

# INTEGRATION TRIAL
# Both blocks' abstracts and func models at every corner in one timing session and one placement database, with a
# small top that holds one of each, as the chip reads them. Names must not clash, and each level's Liberty pins
# must match its LEF and its netlist's ports. The views of each level are built by make for that level.
HANDOFF_INTEGRATION_VIEWS = $(HANDOFF_DIR)/$(HANDOFF_CELL).lef $(HANDOFF_DIR)/$(HANDOFF_CELL).v \
  $(filter %_func_SS.lib %_func_TT.lib %_func_FF.lib,$(HANDOFF_LIBS))
INTEGRATION_DIR = build/handoff_integration

handoff-integration-views: $(HANDOFF_INTEGRATION_VIEWS)

handoff-integration:
	$(MAKE) --no-print-directory handoff-integration-views LEVEL=pimc
	$(MAKE) --no-print-directory handoff-integration-views LEVEL=pimc8
	mkdir -p $(INTEGRATION_DIR)
	python3 scripts/handoff/integration.py --tool "$(PNR_TOOL)" --work $(INTEGRATION_DIR) \
	  --block pimc build/handoff --block pimc8 build/pimc8/handoff | tee $(INTEGRATION_DIR)/integration.txt

handoff-integration-selftest:
	$(MAKE) --no-print-directory handoff-integration-views LEVEL=pimc
	$(MAKE) --no-print-directory handoff-integration-views LEVEL=pimc8
	HANDOFF_LAYOUT_TOOL="$(PNR_TOOL)" tests/cases/handoff/integration/run.sh build/handoff build/pimc8/handoff

.PHONY: handoff handoff-compare handoff-commit handoff-selftest handoff-integration handoff-integration-views \
  handoff-integration-selftest

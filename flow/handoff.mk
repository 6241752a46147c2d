# HAND-OFF VIEWS
# Views for chip integration, written from the final database in HANDOFF_FROM (the base layout's folder, or the
# functional ECO's) into HANDOFF_DIR. Each session runs on THREADS threads, so the rules are meant to run one
# after another.
HANDOFF_DIR ?= build/handoff
HANDOFF_FROM ?= $(PNR_DIR)
HANDOFF_DB = $(HANDOFF_FROM)/6_final.odb
HANDOFF_DEF = $(HANDOFF_FROM)/final.def
HANDOFF_GDS = $(HANDOFF_FROM)/final.gds
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift capture
HANDOFF_ENV = RESULTS_DIR=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_COMMON = flow/settings.tcl flow/handoff_common.tcl
TECH_LEF_FILE = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

HANDOFF_NETLISTS = $(HANDOFF_DIR)/pimc.v $(HANDOFF_DIR)/pimc_pg.v
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pimc_$(corner).spef)
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pimc_$(mode)_$(corner).lib))
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/pimc_$(mode).sdc)
HANDOFF_PINS = $(HANDOFF_DIR)/pimc_pins.csv $(HANDOFF_DIR)/pins.rst
HANDOFF_SCAN = $(HANDOFF_DIR)/pimc_scan.def $(HANDOFF_DIR)/pimc_scan_cells.csv
HANDOFF_SPARES = $(HANDOFF_DIR)/pimc_spares.csv
HANDOFF_VIEWS = $(HANDOFF_DIR)/pimc.gds $(HANDOFF_DIR)/pimc.def $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/pimc.lef \
  $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_PINS) $(HANDOFF_SCAN) $(HANDOFF_SPARES)

# Views that are committed under handoff/ and refreshed from a new final database by handoff-commit.
HANDOFF_COMMITTED = pimc.lef $(notdir $(HANDOFF_LIBS)) pimc_pins.csv pins.rst pimc_spares.csv

handoff: $(HANDOFF_VIEWS)

# LAYOUT AND NETLISTS
$(HANDOFF_DIR)/pimc.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/pimc.def: $(HANDOFF_DEF)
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

# ABSTRACT
# Read back with the technology LEF in a fresh session; every pin must equal the final DEF's.
$(HANDOFF_DIR)/pimc.lef: $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_COMMON) flow/handoff_lef.tcl scripts/handoff/check_lef.py \
  scripts/handoff/lef_pins.tcl scripts/handoff/def_pins.py
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(PNR_TOOL) -log $(HANDOFF_WORK)/lef.log flow/handoff_lef.tcl
	python3 scripts/handoff/check_lef.py $@ --def $(HANDOFF_DEF) --tech-lef $(TECH_LEF_FILE) --tool "$(PNR_TOOL)" \
	  --log $(HANDOFF_WORK)/lef_pins.log

# PARASITICS
# Extracted as sign-off extracts them, in OpenROAD from the final DEF. The corners share one set of rules.
$(HANDOFF_DIR)/pimc_SS.spef: $(HANDOFF_DEF) $(HANDOFF_COMMON) flow/handoff_spef.tcl
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) openroad -no_init -no_splash -exit -threads $(THREADS) flow/handoff_spef.tcl \
	  > $(HANDOFF_WORK)/spef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/spef.log; false; }

$(HANDOFF_DIR)/pimc_TT.spef $(HANDOFF_DIR)/pimc_FF.spef: $(HANDOFF_DIR)/pimc_SS.spef
	cp $< $@

# CONSTRAINTS
# Written with the built tree and read back in a fresh session, which must see no message and the same slacks.
$(HANDOFF_SDCS) $(HANDOFF_WORK)/sdc_slack.txt &: $(HANDOFF_DB) $(HANDOFF_DIR)/pimc_SS.spef $(HANDOFF_COMMON) \
  flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl flow/route_common.tcl flow/floorplan_checks.tcl $(SDC_FILES)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(PNR_TOOL) -log $(HANDOFF_WORK)/sdc.log flow/handoff_sdc.tcl
	$(HANDOFF_ENV) $(PNR_TOOL) -log $(HANDOFF_WORK)/sdc_check.log flow/handoff_sdc_check.tcl

# TIMING MODELS
# One session for each mode and corner, from the mode's constraints less their driving cells. The stem is the mode
# and the corner, as in func_SS. The constraint files are written together, so every model waits for all three.
HANDOFF_LIBERTY_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/pimc_$(mode)_no_drive.sdc)

$(HANDOFF_WORK)/pimc_%_no_drive.sdc: $(HANDOFF_DIR)/pimc_%.sdc
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/pimc_%.lib: $(HANDOFF_DB) $(HANDOFF_DIR)/pimc_SS.spef $(HANDOFF_LIBERTY_SDCS) $(HANDOFF_COMMON) \
  flow/handoff_liberty.tcl
	$(HANDOFF_ENV) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR_TOOL) -log $(HANDOFF_WORK)/liberty_$*.log flow/handoff_liberty.tcl

# PIN ORDER
$(HANDOFF_PINS) &: $(HANDOFF_DEF) $(HANDOFF_SDCS) scripts/handoff/pin_order.py scripts/handoff/def_pins.py
	python3 scripts/handoff/pin_order.py --def $(HANDOFF_DEF) --sdc $(HANDOFF_DIR)/pimc_func.sdc \
	  --other-sdc $(filter-out %_func.sdc,$(HANDOFF_SDCS)) --csv $(HANDOFF_DIR)/pimc_pins.csv --rst $(HANDOFF_DIR)/pins.rst

# SCAN DESCRIPTION
# Traced through the final database, then held to the netlist and to the description that the shift simulation of
# the own checks reads.
$(HANDOFF_SCAN) &: $(HANDOFF_DB) $(HANDOFF_DIR)/pimc.v $(HANDOFF_COMMON) flow/handoff_scan.tcl scripts/handoff/check_scan.py
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(PNR_TOOL) -log $(HANDOFF_WORK)/scan.log flow/handoff_scan.tcl
	python3 scripts/handoff/check_scan.py $(HANDOFF_DIR)/pimc_scan.def --netlist $(HANDOFF_DIR)/pimc.v \
	  --layout-chains $(HANDOFF_FROM)/scan_chains.json --cells-csv $(HANDOFF_DIR)/pimc_scan_cells.csv

# MODEL AGAINST FLAT TIMING
# Port arcs and clock pin loads of each timing model against flat timing of the routed block in the same mode and
# at the same corner. Every model is compared before a miss fails the rule, so that each gets its verdict.
handoff-compare: $(HANDOFF_LIBS) $(HANDOFF_LIBERTY_SDCS)
	failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_ENV) python3 scripts/handoff/compare_liberty.py --mode $$mode --corner $$corner \
	      --lib $(HANDOFF_DIR)/pimc_$${mode}_$$corner.lib --sdc $(HANDOFF_WORK)/pimc_$${mode}_no_drive.sdc \
	      --design $(HANDOFF_DB) --spef $(HANDOFF_DIR)/pimc_SS.spef --tool "$(PNR_TOOL)" --work $(HANDOFF_WORK) \
	      | tee $(HANDOFF_WORK)/compare_$${mode}_$$corner.txt || failed=1; \
	  done; \
	done; \
	exit $$failed

# COMMITTED VIEWS
handoff-commit: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED))
	mkdir -p handoff
	cp $^ handoff/

handoff-selftest:
	HANDOFF_LAYOUT_TOOL="$(PNR_TOOL)" tests/cases/handoff/run.sh

.PHONY: handoff handoff-compare handoff-commit handoff-selftest

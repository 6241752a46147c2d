# TOOLS
SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr -no_init -no_splash -exit -threads $(THREADS)
EQUIV_TOOL = eqcheck
include $(dir $(lastword $(MAKEFILE_LIST)))simulator.mk

# LIBRARIES AT THE SLOW CORNER
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_SS = $(foreach vt,LVT SLVT RVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
LIBERTY_MACROS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# SYNTHESIS
$(SYNTH_NETLIST): tools/synth.tcl $(FILE_LIST) $(RTL_FILES) $(SDC_FILES)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)/by_unit
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(FILE_LIST) top=$(LEVEL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; false; }
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR)/by_unit $(FILE_LIST) top=$(LEVEL) by_unit > $(SYNTH_DIR)/by_unit/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/by_unit/synth.log; false; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/by_unit/units.txt $(SYNTH_DIR)/flavours.txt

# FLOORPLAN AND PLACEMENT
$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(SDC_FILES)
	mkdir -p $(PNR_DIR)
	RESULTS_DIR=$(PNR_DIR) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) $(PNR_TOOL) -log $(PNR_DIR)/floorplan.log flow/floorplan.tcl

$(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOORPLAN_DB) $(PLACE_SCRIPTS)
	RESULTS_DIR=$(PNR_DIR) $(PNR_TOOL) -log $(PNR_DIR)/place.log flow/place.tcl

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its own folder, so each job runs in the real
# folder behind build/ and reads copies one folder below. Scan outputs are taken off both sides, because the
# RTL ties them low and the stitched chains drive them.
comma := ,
space := $(subst ,, )
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(LIBERTY_SS) $(LIBERTY_MACROS))))

define equiv_job
	rm -rf $(1) && mkdir -p $(1)/in $(1)/out
	$(SYNTH_TOOL) ref --top $(LEVEL) $(addprefix --lib ,$(LIBERTY_SS) $(LIBERTY_MACROS)) --remove-port scan_out -o $(1)/in/reference.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; false; }
	sed -e '/^module pimc/,/);/ s/\<scan_out, *//' -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
	  $(2) > $(1)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@TOP@|$(LEVEL)|" \
	  tools/eqcheck/job.yaml.in > $(1)/job.yaml
	cd $$(cd $(1) && pwd -P) && $(EQUIV_TOOL) --config job.yaml > out/run.txt 2>&1 \
	  || { tail -20 out/run.txt; false; }
	grep "Verdict" $(1)/out/run.txt
endef

# Two netlists of the same design, with no reference from the RTL: the golden first. Scan outputs are taken off
# both, because synthesis ties them low and the stitched chains drive them.
define netlist_equiv_job
	rm -rf $(1) && mkdir -p $(1)/in $(1)/out
	sed -e '/^module pimc/,/);/ s/\<scan_out, *//' -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
	  $(2) > $(1)/in/golden.v
	sed -e '/^module pimc/,/);/ s/\<scan_out, *//' -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
	  $(3) > $(1)/in/netlist.v
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@TOP@|$(LEVEL)|" \
	  tools/eqcheck/netlists.yaml.in > $(1)/job.yaml
	cd $$(cd $(1) && pwd -P) && $(EQUIV_TOOL) --config job.yaml > out/run.txt 2>&1 \
	  || { tail -20 out/run.txt; false; }
	grep "Verdict" $(1)/out/run.txt
endef

# The verdict of a job that found the two sides different, as against one that ended in an error or a time-out.
EQUIV_DIFFERS = Verdict: NOT-EQUIVALENT

equivalence-synth: $(SYNTH_NETLIST)
	$(call equiv_job,$(SYNTH_DIR)/equivalence,$(SYNTH_NETLIST))

equivalence-placed: $(PLACED_NETLIST)
	$(call equiv_job,$(SYNTH_DIR)/equivalence-placed,$(PLACED_NETLIST))

.PHONY: equivalence-synth equivalence-placed

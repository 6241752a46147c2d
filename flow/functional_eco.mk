# FUNCTIONAL ECO
# A functional ECO on the routed layout: the RTL and bench changes stand as patches in eco/ and the ECO's own sign-off
# configuration as FECO_CONFIG. The patches are applied to a copy of the sources under FECO_DIR, which is
# synthesised again with the block's script; the change list is found from that netlist and the routed layout, and
# the layout script edits a copy of the final database. rtl/, tb/ and the block's build stay as they are. Release
# 1.2 was the last to use it, and its patches and configuration stay at its commit. Not to be confused with `make
# eco`, the block's repair round.
FECO_DIR = build/functional_eco
FECO_SOURCES = $(FECO_DIR)/src
FECO_PATCHES = $(sort $(wildcard eco/*.patch))
FECO_SYNTH_DIR = $(FECO_DIR)/synth
FECO_SYNTH_NETLIST = $(FECO_SYNTH_DIR)/pimc.v
FECO_PNR_DIR = $(FECO_DIR)/pnr
FECO_CHANGES = $(FECO_PNR_DIR)/changes.json
FECO_FINAL_DB = $(FECO_PNR_DIR)/6_final.odb
FECO_FINAL_DEF = $(FECO_PNR_DIR)/final.def
FECO_FINAL_NETLIST = $(FECO_PNR_DIR)/final.v
FECO_FINAL_SPEF = $(FECO_PNR_DIR)/final.spef
FECO_FINAL_GDS = $(FECO_PNR_DIR)/final.gds
SCAN_CHAINS_JSON = $(PNR_DIR)/scan_chains.json
FECO_CONFIG ?= signoff/pimc_eco.toml
FECO_SIGNOFF = signoff run $(FECO_CONFIG) -j $(THREADS)

functional-eco-sources: $(FECO_SOURCES)/files.f

functional-eco-synth: $(FECO_SYNTH_NETLIST)

functional-eco: $(FECO_FINAL_DEF) $(FECO_FINAL_GDS)

# PATCHED SOURCES
$(FECO_SOURCES)/files.f: $(FILE_LIST) $(RTL_FILES) tb/pimc_tb.sv $(FECO_PATCHES)
	@test -n "$(FECO_PATCHES)" || { echo "no ECO patches in eco/"; false; }
	rm -rf $(FECO_SOURCES)
	mkdir -p $(FECO_SOURCES)
	cp -r rtl tb $(FECO_SOURCES)/
	for patch in $(FECO_PATCHES); do patch --quiet --no-backup-if-mismatch -p1 -d $(FECO_SOURCES) < $$patch; done
	sed 's|^rtl/|$(FECO_SOURCES)/rtl/|' $(FILE_LIST) > $@

# SYNTHESIS OF THE PATCHED RTL
$(FECO_SYNTH_NETLIST): $(FECO_SOURCES)/files.f tools/synth.tcl $(SDC_FILES)
	rm -rf $(FECO_SYNTH_DIR)
	mkdir -p $(FECO_SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(FECO_SYNTH_DIR) $(FECO_SOURCES)/files.f > $(FECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(FECO_SYNTH_DIR)/synth.log; false; }

# CHANGE LIST
$(FECO_CHANGES) $(FECO_PNR_DIR)/changes.tcl $(FECO_PNR_DIR)/scan_chains.json &: $(FECO_SYNTH_NETLIST) $(FINAL_NETLIST) $(FINAL_DB) \
  scripts/functional_eco/change_list.py
	mkdir -p $(FECO_PNR_DIR)
	python3 scripts/functional_eco/change_list.py --base $(FINAL_NETLIST) --new $(FECO_SYNTH_NETLIST) \
	  --rtl $(FECO_SOURCES)/rtl $(addprefix --patch ,$(FECO_PATCHES)) --scan $(SCAN_CHAINS_JSON) --inserted-port scan_out \
	  $(addprefix --lib ,$(LIBERTY_SS) $(LIBERTY_MACROS)) --out $(FECO_CHANGES) --tcl $(FECO_PNR_DIR)/changes.tcl \
	  --scan-out $(FECO_PNR_DIR)/scan_chains.json \
	  | tee $(FECO_PNR_DIR)/changes.log

# LAYOUT
$(FECO_FINAL_DB) $(FECO_FINAL_DEF) $(FECO_FINAL_NETLIST) $(FECO_FINAL_SPEF) &: $(FINAL_DB) $(FECO_PNR_DIR)/changes.tcl \
  flow/functional_eco.tcl $(ROUTE_COMMON)
	RESULTS_DIR=$(FECO_PNR_DIR) FUNCTIONAL_ECO_BASE_DB=$(FINAL_DB) $(PNR_TOOL) -log $(FECO_PNR_DIR)/functional_eco.log \
	  flow/functional_eco.tcl

$(FECO_FINAL_GDS): $(FECO_FINAL_DEF) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(FECO_FINAL_DEF) --out $@ $(addprefix --lef ,$(MACRO_LEFS)) > $(FECO_PNR_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FECO_PNR_DIR)/gds.log; false; }

# EQUIVALENCE
# The ECO's final netlist against the netlist synthesised from the patched RTL, proved outside the sign-off
# command, whose prover leaves the twiddle products of the two syntheses undecided (signoff/pending).
functional-eco-equivalence: $(FECO_FINAL_NETLIST) $(FECO_SYNTH_NETLIST)
	$(call netlist_equiv_job,$(FECO_DIR)/equivalence,$(FECO_SYNTH_NETLIST),$(FECO_FINAL_NETLIST))

# The change list refuses a change that reaches past the changed module's registers.
functional-eco-selftest: $(FECO_SYNTH_NETLIST) $(FINAL_NETLIST)
	tests/cases/functional_eco/run.sh $(addprefix --lib ,$(LIBERTY_SS) $(LIBERTY_MACROS))

# PICTURE
# The rerouted nets over the cells around the new registers.
functional-eco-picture: $(FECO_FINAL_DEF)
	RESULTS_DIR=$(FECO_PNR_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/functional_eco_picture.tcl \
	  > $(FECO_PNR_DIR)/picture.log 2>&1 || { tail -20 $(FECO_PNR_DIR)/picture.log; false; }

# COMPARISON WITH THE BASE
functional-eco-compare: $(FECO_FINAL_DEF)
	python3 scripts/functional_eco/compare_def.py --base $(FINAL_DEF) --eco $(FECO_FINAL_DEF) \
	  --out $(FECO_DIR)/compare.txt

# HAND-OFF VIEWS OF THE ECO
# The base's rules, run on the ECO's layout. handoff/ holds these views from release 1.2 on.
FECO_HANDOFF_DIR = $(FECO_DIR)/handoff
functional-eco-handoff: $(FECO_FINAL_DB) $(FECO_FINAL_DEF) $(FECO_FINAL_GDS)
	$(MAKE) handoff HANDOFF_FROM=$(FECO_PNR_DIR) HANDOFF_DIR=$(FECO_HANDOFF_DIR)

functional-eco-handoff-compare: functional-eco-handoff
	$(MAKE) handoff-compare HANDOFF_FROM=$(FECO_PNR_DIR) HANDOFF_DIR=$(FECO_HANDOFF_DIR)

functional-eco-handoff-commit: functional-eco-handoff
	$(MAKE) handoff-commit HANDOFF_FROM=$(FECO_PNR_DIR) HANDOFF_DIR=$(FECO_HANDOFF_DIR)

# SIGN-OFF OF THE ECO
# The own checks run on the ECO's netlist, layout and scan description, with the floorplan of the base, which
# the ECO keeps, and the parasitics that the sign-off command extracted from the ECO's layout.
FECO_SIGNOFF_PARASITICS = build/signoff/$(basename $(notdir $(FECO_CONFIG)))/parasitics
functional-eco-bench: $(FECO_SOURCES)/files.f
	$(FECO_SIGNOFF) --only lock,design,bench --out build/signoff/pimc_eco_bench

functional-eco-ownchecks:
	OWNCHECK_THREADS=$(THREADS) \
	OWNCHECK_NETLIST=$(FECO_FINAL_NETLIST) \
	OWNCHECK_DEF=$(FECO_FINAL_DEF) \
	OWNCHECK_FLOORPLAN_DEF=$(PNR_DIR)/2_floorplan.def \
	OWNCHECK_SCAN_CHAINS=$(FECO_PNR_DIR)/scan_chains.json \
	OWNCHECK_SPEF_SLOW=$(FECO_SIGNOFF_PARASITICS)/SS.spef \
	OWNCHECK_SPEF_TYPICAL=$(FECO_SIGNOFF_PARASITICS)/TT.spef \
	OWNCHECK_SPEF_FAST=$(FECO_SIGNOFF_PARASITICS)/FF.spef \
	scripts/signoff/run_all.sh

.PHONY: functional-eco-sources functional-eco-synth functional-eco functional-eco-compare functional-eco-handoff \
  functional-eco-equivalence functional-eco-selftest functional-eco-picture \
  functional-eco-handoff-compare functional-eco-handoff-commit functional-eco-bench functional-eco-ownchecks

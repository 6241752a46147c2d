# METAL ECO
# Revision E on release 2.2's routed layout. The source changes stand as patches in eco/, applied to a copy of the
# sources, benches and checks under METAL_ECO_DIR; rtl/, tb/, model/, scripts/ and the base build stay those of
# release 2.2. The ECO's netlist is the base's synthesised netlist with the revision bits moved, and the layout
# stage draws the same change on a copy of the base's final database.
METAL_ECO_DIR = build/metal_eco
METAL_ECO_SOURCES = $(METAL_ECO_DIR)/src
METAL_ECO_COPIED = rtl tb model models scripts flow constraints
METAL_ECO_PATCHES = $(sort $(wildcard eco/*.patch))
METAL_ECO_BITS = 0
METAL_ECO_SYNTH_NETLIST = $(METAL_ECO_DIR)/synth/pimc.v
METAL_ECO_PNR_DIR = $(METAL_ECO_DIR)/pnr
METAL_ECO_FINAL_DB = $(METAL_ECO_PNR_DIR)/6_final.odb
METAL_ECO_FINAL_DEF = $(METAL_ECO_PNR_DIR)/final.def
METAL_ECO_FINAL_NETLIST = $(METAL_ECO_PNR_DIR)/final.v
METAL_ECO_FINAL_SPEF = $(METAL_ECO_PNR_DIR)/final.spef
METAL_ECO_FINAL_GDS = $(METAL_ECO_PNR_DIR)/final.gds
METAL_ECO_HANDOFF_DIR = $(METAL_ECO_DIR)/handoff
METAL_ECO_CONFIG = signoff/pimc_metal_eco.toml
METAL_ECO_SIGNOFF = signoff run $(METAL_ECO_CONFIG) -j $(THREADS)
METAL_ECO_PARASITICS = build/signoff/pimc_metal_eco/parasitics
METAL_ECO_CHECK_FLOORPLAN = $(METAL_ECO_SOURCES)/scripts/check_floorplan.py

metal-eco-sources: $(METAL_ECO_SOURCES)/files.f

metal-eco: $(METAL_ECO_FINAL_DEF) $(METAL_ECO_FINAL_GDS) $(METAL_ECO_SYNTH_NETLIST) $(METAL_ECO_SOURCES)/files.f

# PATCHED SOURCES
$(METAL_ECO_SOURCES)/files.f: $(FILE_LIST) $(RTL_FILES) $(wildcard tb/*.sv model/*.sv scripts/*.py scripts/signoff/*) \
  $(METAL_ECO_PATCHES)
	@test -n "$(METAL_ECO_PATCHES)" || { echo "no ECO patches in eco/"; false; }
	rm -rf $(METAL_ECO_SOURCES)
	mkdir -p $(METAL_ECO_SOURCES)
	cp -r $(METAL_ECO_COPIED) $(METAL_ECO_SOURCES)/
	for patch in $(METAL_ECO_PATCHES); do patch --quiet --no-backup-if-mismatch -p1 -d $(METAL_ECO_SOURCES) < $$patch; done
	sed 's|^rtl/|$(METAL_ECO_SOURCES)/rtl/|' $(FILE_LIST) > $@

# THE ECO'S NETLIST
# The base's synthesised netlist with each bit's net on the other cell of its pair. It must differ from the base's
# in those connections only.
$(METAL_ECO_SYNTH_NETLIST): $(SYNTH_NETLIST) scripts/revision/move_tie.py scripts/revision/compare_netlists.py
	mkdir -p $(dir $@)
	python3 scripts/revision/move_tie.py $(SYNTH_NETLIST) $@.moved $(addprefix --bit ,$(METAL_ECO_BITS))
	python3 scripts/revision/compare_netlists.py $(SYNTH_NETLIST) $@.moved \
	  --connections $$(( 2 * $(words $(METAL_ECO_BITS)) )) | tee $(METAL_ECO_DIR)/synth/changes.txt
	mv $@.moved $@

# LAYOUT
# No cell moves, so the scan description of the base stands for the ECO.
$(METAL_ECO_FINAL_DB) $(METAL_ECO_FINAL_DEF) $(METAL_ECO_FINAL_NETLIST) $(METAL_ECO_FINAL_SPEF) &: $(FINAL_DB) \
  flow/metal_eco.tcl $(ROUTE_COMMON)
	mkdir -p $(METAL_ECO_PNR_DIR)
	RESULTS_DIR=$(METAL_ECO_PNR_DIR) METAL_ECO_BASE_DB=$(FINAL_DB) METAL_ECO_BITS="$(METAL_ECO_BITS)" \
	  $(PNR_TOOL) -log $(METAL_ECO_PNR_DIR)/metal_eco.log flow/metal_eco.tcl
	grep "FLW-0129\|FLW-0080" $(METAL_ECO_PNR_DIR)/metal_eco.log
	cp $(PNR_DIR)/scan_chains.json $(METAL_ECO_PNR_DIR)/scan_chains.json

$(METAL_ECO_FINAL_GDS): $(METAL_ECO_FINAL_DEF) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(METAL_ECO_FINAL_DEF) --out $@ $(addprefix --lef ,$(MACRO_LEFS)) \
	  > $(METAL_ECO_PNR_DIR)/gds.log 2>&1 || { tail -20 $(METAL_ECO_PNR_DIR)/gds.log; false; }

# MASKS
# The two GDS files compared layer by layer: only V1 and M2 may differ, inside the outline of bit 0's pair (the
# floorplan fixes the revision ties at y 8.100 um from x 119.718 um, 0.162 um a cell).
METAL_ECO_PAIR_BOX = 119.718 8.100 120.042 8.370
metal-eco-masks: $(FINAL_GDS) $(METAL_ECO_FINAL_GDS)
	$(PYTHON_EXE) scripts/revision/compare_masks.py $(FINAL_GDS) $(METAL_ECO_FINAL_GDS) \
	  --expect "V1 drawing" --expect "M2 drawing" --within $(METAL_ECO_PAIR_BOX) | tee $(METAL_ECO_DIR)/masks.txt

# The comparison must fail on two equal files.
metal-eco-masks-selftest: $(FINAL_GDS)
	if $(PYTHON_EXE) scripts/revision/compare_masks.py $(FINAL_GDS) $(FINAL_GDS) \
	  --expect "V1 drawing" --expect "M2 drawing" --within $(METAL_ECO_PAIR_BOX) > $(METAL_ECO_DIR)/masks_selftest.txt; then \
	  echo "the comparison passed two equal files"; false; \
	else tail -2 $(METAL_ECO_DIR)/masks_selftest.txt; fi

# PROOFS OF THE ECO'S NETLIST
# Equal to the patched RTL, and different from the base's RTL, as make revision-change proves its copies.
METAL_ECO_PROOF_DIR = $(METAL_ECO_DIR)/proof
metal-eco-proof: $(METAL_ECO_SYNTH_NETLIST) $(METAL_ECO_SOURCES)/files.f
	rm -rf $(METAL_ECO_PROOF_DIR) && mkdir -p $(METAL_ECO_PROOF_DIR)
	$(MAKE) --no-print-directory metal-eco-proof-job FILE_LIST=$(METAL_ECO_SOURCES)/files.f \
	  METAL_ECO_PROOF_JOB=$(METAL_ECO_PROOF_DIR)/patched
	if $(MAKE) --no-print-directory metal-eco-proof-job METAL_ECO_PROOF_JOB=$(METAL_ECO_PROOF_DIR)/base \
	  > $(METAL_ECO_PROOF_DIR)/base.log 2>&1; then \
	  echo "the ECO's netlist also equals the base's RTL"; false; \
	elif grep -q "$(EQUIV_DIFFERS)" $(METAL_ECO_PROOF_DIR)/base/out/run.txt; then \
	  echo "the ECO's netlist differs from the base's RTL, as it should"; \
	else \
	  echo "the proof against the base's RTL ended without a verdict"; tail -5 $(METAL_ECO_PROOF_DIR)/base.log; false; \
	fi

metal-eco-proof-job:
	$(call equiv_job,$(METAL_ECO_PROOF_JOB),$(METAL_ECO_SYNTH_NETLIST))

# The ECO's final netlist against its synthesised one, with registers paired by name.
metal-eco-equivalence: $(METAL_ECO_SYNTH_NETLIST) $(METAL_ECO_FINAL_NETLIST)
	$(call netlist_equiv_job,$(METAL_ECO_DIR)/equivalence,$(METAL_ECO_SYNTH_NETLIST),$(METAL_ECO_FINAL_NETLIST))

# RESYNTHESIS
# The patched copy synthesised again, for the record only: it is not the ECO's netlist.
METAL_ECO_RESYNTH_DIR = $(METAL_ECO_DIR)/resynth
metal-eco-resynth: $(METAL_ECO_SOURCES)/files.f
	rm -rf $(METAL_ECO_RESYNTH_DIR) && mkdir -p $(METAL_ECO_RESYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(METAL_ECO_RESYNTH_DIR) $(METAL_ECO_SOURCES)/files.f > $(METAL_ECO_RESYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(METAL_ECO_RESYNTH_DIR)/synth.log; false; }
	python3 scripts/revision/compare_netlists.py $(SYNTH_NETLIST) $(METAL_ECO_RESYNTH_DIR)/pimc.v \
	  | tee $(METAL_ECO_RESYNTH_DIR)/compare.txt

# FLOORPLAN CHECK
# The patched check on the ECO's final layout, and on the base's, where bit 0 still reads its old value.
metal-eco-check-floorplan: $(METAL_ECO_FINAL_DEF) $(METAL_ECO_SOURCES)/files.f
	python3 $(METAL_ECO_CHECK_FLOORPLAN) $(METAL_ECO_FINAL_DEF) --chains $(PNR_DIR)/scan_chains.json

metal-eco-check-floorplan-selftest: $(FINAL_DEF) $(METAL_ECO_SOURCES)/files.f
	if python3 $(METAL_ECO_CHECK_FLOORPLAN) $(FINAL_DEF) --chains $(PNR_DIR)/scan_chains.json \
	  > $(METAL_ECO_DIR)/floorplan_selftest.txt; then \
	  echo "the patched check passed the base's final layout"; false; \
	fi
	grep -x "MISS revision_value: the ties read 4, wanted 5" $(METAL_ECO_DIR)/floorplan_selftest.txt
	grep -c "^MISS" $(METAL_ECO_DIR)/floorplan_selftest.txt | grep -x 1

# HAND-OFF
metal-eco-handoff: $(METAL_ECO_FINAL_DB) $(METAL_ECO_FINAL_DEF) $(METAL_ECO_FINAL_GDS)
	$(MAKE) handoff HANDOFF_FROM=$(METAL_ECO_PNR_DIR) HANDOFF_DIR=$(METAL_ECO_HANDOFF_DIR)

metal-eco-handoff-commit: metal-eco-handoff
	$(MAKE) handoff-commit HANDOFF_FROM=$(METAL_ECO_PNR_DIR) HANDOFF_DIR=$(METAL_ECO_HANDOFF_DIR)

# Every view of both revisions side by side.
metal-eco-views: handoff metal-eco-handoff
	for view in $(notdir $(HANDOFF_VIEWS)); do \
	  if cmp -s $(HANDOFF_DIR)/$$view $(METAL_ECO_HANDOFF_DIR)/$$view; then echo "$$view: identical"; \
	  else echo "$$view: differs"; { diff $(HANDOFF_DIR)/$$view $(METAL_ECO_HANDOFF_DIR)/$$view | head -8; } || true; fi; \
	done | tee $(METAL_ECO_DIR)/views.txt

# SIGN-OFF OF THE ECO
# The own checks run the patched copy of the checks on the ECO's netlist and layout, with the base's floorplan
# and scan description, which the ECO keeps, and the parasitics that the sign-off command extracted.
metal-eco-bench: $(METAL_ECO_SOURCES)/files.f
	$(METAL_ECO_SIGNOFF) --only lock,design,bench --out build/signoff/pimc_metal_eco_bench

metal-eco-ownchecks: $(METAL_ECO_SOURCES)/files.f
	OWNCHECK_THREADS=$(THREADS) \
	OWNCHECK_BUILD_DIR=$(abspath $(METAL_ECO_DIR))/ownchecks \
	OWNCHECK_NETLIST=$(abspath $(METAL_ECO_FINAL_NETLIST)) \
	OWNCHECK_DEF=$(abspath $(METAL_ECO_FINAL_DEF)) \
	OWNCHECK_FLOORPLAN_DEF=$(abspath $(PNR_DIR))/2_floorplan.def \
	OWNCHECK_SCAN_CHAINS=$(abspath $(METAL_ECO_PNR_DIR))/scan_chains.json \
	OWNCHECK_SPEF_SLOW=$(abspath $(METAL_ECO_PARASITICS))/SS.spef \
	OWNCHECK_SPEF_TYPICAL=$(abspath $(METAL_ECO_PARASITICS))/TT.spef \
	OWNCHECK_SPEF_FAST=$(abspath $(METAL_ECO_PARASITICS))/FF.spef \
	$(METAL_ECO_SOURCES)/scripts/signoff/run_all.sh

metal-eco-tap-paths:
	$(MAKE) --no-print-directory tap-paths TAP_PATHS_NETLIST=$(METAL_ECO_FINAL_NETLIST) \
	  TAP_PATHS_PARASITICS=$(METAL_ECO_PARASITICS) TAP_PATHS_WORK=$(METAL_ECO_DIR)/reports/tap_paths

# REVISION ARCS
# The arcs that bit 0 held disabled in release 2.2 and enables in revision E, timed on each layout with the
# sign-off parasitics of its configuration, in func at SS and FF.
METAL_ECO_ARC_PINS = _072331_/C1 _071403_/A1
metal-eco-revision-arcs:
	mkdir -p $(METAL_ECO_DIR)/reports
	for layout in base eco; do \
	  if [ $$layout = base ]; then netlist=$(FINAL_NETLIST); parasitics=$(SIGNOFF_PARASITICS); \
	  else netlist=$(METAL_ECO_FINAL_NETLIST); parasitics=$(METAL_ECO_PARASITICS); fi; \
	  for corner in SS FF; do \
	    if [ $$corner = SS ]; then libs="$(LIBERTY_SS) $(LIBERTY_MACROS)"; else libs="$(LIBERTY_FF) $(LIBERTY_MACROS)"; fi; \
	    REVISION_ARCS_LIBS="$$libs" REVISION_ARCS_NETLIST=$$netlist REVISION_ARCS_SPEF=$$parasitics/$$corner.spef \
	    REVISION_ARCS_SDC=constraints/func.sdc REVISION_ARCS_PINS="$(METAL_ECO_ARC_PINS)" \
	    sta -no_init -exit scripts/reports/revision_arcs.tcl > $(METAL_ECO_DIR)/reports/revision_arcs_$${layout}_$$corner.txt 2>&1; \
	    grep -q "^REVISIONARC" $(METAL_ECO_DIR)/reports/revision_arcs_$${layout}_$$corner.txt \
	      || { tail -5 $(METAL_ECO_DIR)/reports/revision_arcs_$${layout}_$$corner.txt; exit 1; }; \
	    sed -n "s/^REVISIONARC /$$layout $$corner /p" $(METAL_ECO_DIR)/reports/revision_arcs_$${layout}_$$corner.txt; \
	  done; \
	done | tee $(METAL_ECO_DIR)/reports/revision_arcs.txt

# PICTURE
# The revision pair of bit 0 before and after the change.
metal-eco-picture: $(FINAL_DEF) $(METAL_ECO_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=runs/revision_e_before.png \
	  openroad -no_init -no_splash -exit flow/metal_eco_picture.tcl > $(METAL_ECO_DIR)/picture_before.log 2>&1 \
	  || { tail -20 $(METAL_ECO_DIR)/picture_before.log; false; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(METAL_ECO_FINAL_DEF) PICTURE_FILE=runs/revision_e_after.png \
	  openroad -no_init -no_splash -exit flow/metal_eco_picture.tcl > $(METAL_ECO_DIR)/picture_after.log 2>&1 \
	  || { tail -20 $(METAL_ECO_DIR)/picture_after.log; false; }

.PHONY: metal-eco metal-eco-sources metal-eco-masks metal-eco-masks-selftest metal-eco-proof metal-eco-proof-job \
  metal-eco-equivalence metal-eco-resynth metal-eco-check-floorplan metal-eco-check-floorplan-selftest \
  metal-eco-handoff metal-eco-handoff-commit metal-eco-views metal-eco-bench metal-eco-ownchecks metal-eco-tap-paths \
  metal-eco-picture metal-eco-revision-arcs

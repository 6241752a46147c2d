# METAL ECO
# A revision made by metal only on a released routed layout. The source changes stand as patches in eco/, applied
# to a copy of the sources, benches and checks under METAL_ECO_DIR; rtl/, tb/, model/, scripts/ and the base build
# stay those of the release. The ECO's netlist is the base's synthesised netlist with the same change, and the
# layout stage draws and routes it on a copy of the base's final database.
#   pimc E: release 2.3, the revision value from 4 to 5 on release 2.2's layout.
#   pimc F: release 3.1, the peak clear and the value 6 on revision E's layout, with spare cells.
#   pimc8 2: release 3.1, the peak clear and the value 2 on release 3.0's layout, with spare cells.
REVISION ?= $(if $(filter pimc8,$(LEVEL)),2,E)
METAL_ECO_COPIED = rtl tb model models scripts flow constraints
METAL_ECO_SPARES =
ifeq ($(LEVEL)-$(REVISION),pimc-E)
METAL_ECO_DIR = build/metal_eco
METAL_ECO_PATCHES = $(sort $(wildcard eco/revision_e_*.patch))
METAL_ECO_BITS = 0
METAL_ECO_BASE_DIR = $(PNR_DIR)
METAL_ECO_BASE_SYNTH = $(SYNTH_NETLIST)
METAL_ECO_CONFIG = signoff/pimc_metal_eco.toml
METAL_ECO_SIGNOFF_NAME = pimc_metal_eco
else ifeq ($(LEVEL)-$(REVISION),pimc-F)
METAL_ECO_DIR = build/metal_eco_f
METAL_ECO_PATCHES = $(sort $(wildcard eco/peak_clear_*.patch)) $(sort $(wildcard eco/revision_f_*.patch))
METAL_ECO_BITS = 0 1
METAL_ECO_BASE_DIR = build/metal_eco/pnr
METAL_ECO_BASE_SYNTH = build/metal_eco/synth/pimc.v
METAL_ECO_CONFIG = signoff/pimc_revision_f.toml
METAL_ECO_SIGNOFF_NAME = pimc_revision_f
METAL_ECO_SPARES = peak_clear
else ifeq ($(LEVEL)-$(REVISION),pimc8-2)
METAL_ECO_DIR = build/pimc8/metal_eco_2
METAL_ECO_PATCHES = $(sort $(wildcard eco/peak_clear_*.patch)) $(sort $(wildcard eco/pimc8_revision_2_*.patch))
METAL_ECO_BITS = 0 1
METAL_ECO_BASE_DIR = $(PNR_DIR)
METAL_ECO_BASE_SYNTH = $(SYNTH_NETLIST)
METAL_ECO_CONFIG = signoff/pimc8_revision_2.toml
METAL_ECO_SIGNOFF_NAME = pimc8_revision_2
METAL_ECO_SPARES = peak_clear
else
$(error no metal revision $(REVISION) of $(LEVEL): pimc takes E or F, pimc8 takes 2)
endif
METAL_ECO_SOURCES = $(METAL_ECO_DIR)/src
METAL_ECO_SYNTH_NETLIST = $(METAL_ECO_DIR)/synth/$(LEVEL).v
METAL_ECO_PNR_DIR = $(METAL_ECO_DIR)/pnr
METAL_ECO_BASE_DB = $(METAL_ECO_BASE_DIR)/6_final.odb
METAL_ECO_FINAL_DB = $(METAL_ECO_PNR_DIR)/6_final.odb
METAL_ECO_FINAL_DEF = $(METAL_ECO_PNR_DIR)/final.def
METAL_ECO_FINAL_NETLIST = $(METAL_ECO_PNR_DIR)/final.v
METAL_ECO_FINAL_SPEF = $(METAL_ECO_PNR_DIR)/final.spef
METAL_ECO_FINAL_GDS = $(METAL_ECO_PNR_DIR)/final.gds
METAL_ECO_HANDOFF_DIR = $(METAL_ECO_DIR)/handoff
METAL_ECO_SIGNOFF = signoff run $(METAL_ECO_CONFIG) -j $(THREADS)
METAL_ECO_PARASITICS = build/signoff/$(METAL_ECO_SIGNOFF_NAME)/parasitics
METAL_ECO_CHECK_FLOORPLAN = $(METAL_ECO_SOURCES)/scripts/check_floorplan.py
METAL_ECO_PREFIX = $(if $(filter pimc8,$(LEVEL)),u_core.,)
METAL_ECO_CHANGES = $(if $(METAL_ECO_SPARES),$(METAL_ECO_PNR_DIR)/changes.tcl)

# The base of revision F is revision E's layout.
ifeq ($(LEVEL)-$(REVISION),pimc-F)
build/metal_eco/pnr/6_final.odb build/metal_eco/pnr/final.def build/metal_eco/pnr/final.v build/metal_eco/pnr/final.gds \
  build/metal_eco/synth/pimc.v:
	$(MAKE) --no-print-directory metal-eco LEVEL=pimc REVISION=E
endif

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
# The base's synthesised netlist with each bit's net on the other cell of its pair, and with the spare cells that
# the layout takes added under their names. It must differ from the base's in those connections only.
$(METAL_ECO_SYNTH_NETLIST): $(METAL_ECO_BASE_SYNTH) scripts/revision/move_tie.py scripts/revision/compare_netlists.py \
  $(if $(METAL_ECO_SPARES),$(METAL_ECO_PNR_DIR)/changes.json scripts/revision/peak_clear.py)
	mkdir -p $(dir $@)
	python3 scripts/revision/move_tie.py $(METAL_ECO_BASE_SYNTH) $@.moved $(addprefix --bit ,$(METAL_ECO_BITS)) \
	  --prefix "$(METAL_ECO_PREFIX)"
	python3 scripts/revision/compare_netlists.py $(METAL_ECO_BASE_SYNTH) $@.moved \
	  --connections $$(( 2 * $(words $(METAL_ECO_BITS)) )) | tee $(METAL_ECO_DIR)/synth/changes.txt
	$(if $(METAL_ECO_SPARES),python3 scripts/revision/peak_clear.py --netlist $@.moved --top $(LEVEL) \
	  --prefix "$(METAL_ECO_PREFIX)" $(addprefix --lib ,$(LIBERTY_SS) $(LIBERTY_MACROS)) \
	  --changes $(METAL_ECO_PNR_DIR)/changes.json --out $@.spares | tee -a $(METAL_ECO_DIR)/synth/changes.txt && \
	  mv $@.spares $@.moved)
	mv $@.moved $@

# CHANGE LIST
# The query of the base's final netlist and layout: the nets that the change cuts and joins, and the spare
# groups within reach of them.
$(METAL_ECO_PNR_DIR)/changes.json $(METAL_ECO_PNR_DIR)/changes.tcl &: $(METAL_ECO_BASE_DB) scripts/revision/peak_clear.py
	mkdir -p $(METAL_ECO_PNR_DIR)
	python3 scripts/revision/peak_clear.py --netlist $(METAL_ECO_BASE_DIR)/final.v --top $(LEVEL) \
	  --prefix "$(METAL_ECO_PREFIX)" $(addprefix --lib ,$(LIBERTY_SS) $(LIBERTY_MACROS)) \
	  --def $(METAL_ECO_BASE_DIR)/final.def --changes $(METAL_ECO_PNR_DIR)/changes.json \
	  --tcl $(METAL_ECO_PNR_DIR)/changes.tcl | tee $(METAL_ECO_PNR_DIR)/changes.log

# LAYOUT
# No cell moves, so the scan description of the base stands for the ECO.
$(METAL_ECO_FINAL_DB) $(METAL_ECO_FINAL_DEF) $(METAL_ECO_FINAL_NETLIST) $(METAL_ECO_FINAL_SPEF) &: $(METAL_ECO_BASE_DB) \
  flow/metal_eco.tcl $(ROUTE_COMMON) $(if $(METAL_ECO_SPARES),flow/metal_eco_spares.tcl $(METAL_ECO_CHANGES))
	mkdir -p $(METAL_ECO_PNR_DIR)
	RESULTS_DIR=$(METAL_ECO_PNR_DIR) METAL_ECO_BASE_DB=$(METAL_ECO_BASE_DB) METAL_ECO_BITS="$(METAL_ECO_BITS)" \
	  $(if $(METAL_ECO_SPARES),METAL_ECO_CHANGES=$(METAL_ECO_CHANGES)) \
	  $(PNR_TOOL) -log $(METAL_ECO_PNR_DIR)/metal_eco.log flow/metal_eco.tcl
	grep "FLW-0129\|FLW-0080\|FLW-0148\|FLW-0150\|FLW-0153" $(METAL_ECO_PNR_DIR)/metal_eco.log
	cp $(METAL_ECO_BASE_DIR)/scan_chains.json $(METAL_ECO_PNR_DIR)/scan_chains.json

$(METAL_ECO_FINAL_GDS): $(METAL_ECO_FINAL_DEF) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(METAL_ECO_FINAL_DEF) --out $@ $(addprefix --lef ,$(MACRO_LEFS)) \
	  > $(METAL_ECO_PNR_DIR)/gds.log 2>&1 || { tail -20 $(METAL_ECO_PNR_DIR)/gds.log; false; }

# MASKS
# The two GDS files compared layer by layer. Revision E may change V1 and M2 only, inside the outline of bit 0's
# pair (the floorplan fixes the revision ties at y 8.100 um from x 119.718 um, 0.162 um a cell). A change with
# spare cells may change M1 to M7 and V1 to V6, and must change V1 and M2.
METAL_ECO_BASE_GDS = $(METAL_ECO_BASE_DIR)/final.gds
ifeq ($(METAL_ECO_SPARES),)
METAL_ECO_MASKS = --expect "V1 drawing" --expect "M2 drawing" --within 119.718 8.100 120.042 8.370
else
METAL_ECO_MASKS = --expect "V1 drawing" --expect "M2 drawing" $(foreach layer,M1 M3 M4 M5 M6 M7 V2 V3 V4 V5 V6,--may "$(layer) drawing")
endif
metal-eco-masks: $(METAL_ECO_BASE_GDS) $(METAL_ECO_FINAL_GDS)
	$(PYTHON_EXE) scripts/revision/compare_masks.py $(METAL_ECO_BASE_GDS) $(METAL_ECO_FINAL_GDS) $(METAL_ECO_MASKS) \
	  | tee $(METAL_ECO_DIR)/masks.txt

# The comparison must fail on two equal files.
metal-eco-masks-selftest: $(METAL_ECO_BASE_GDS)
	if $(PYTHON_EXE) scripts/revision/compare_masks.py $(METAL_ECO_BASE_GDS) $(METAL_ECO_BASE_GDS) $(METAL_ECO_MASKS) \
	  > $(METAL_ECO_DIR)/masks_selftest.txt; then \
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
	python3 scripts/revision/compare_netlists.py $(METAL_ECO_BASE_SYNTH) $(METAL_ECO_RESYNTH_DIR)/$(LEVEL).v \
	  | tee $(METAL_ECO_RESYNTH_DIR)/compare.txt

# FLOORPLAN CHECK
# The patched check on the ECO's final layout. Revision E's is seen to fail on release 2.2's final layout, where
# bit 0 still reads its old value. A revision with spare cells runs the taken-spare cases, built from the base's
# final layout with the ECO's change list: the good case passes, and the base's layout, a taken spare moved and
# five other faults each fail on their own rules.
metal-eco-check-floorplan: $(METAL_ECO_FINAL_DEF) $(METAL_ECO_SOURCES)/files.f
	python3 $(METAL_ECO_CHECK_FLOORPLAN) $(METAL_ECO_FINAL_DEF) --chains $(METAL_ECO_PNR_DIR)/scan_chains.json --level $(LEVEL)

ifeq ($(METAL_ECO_SPARES),)
metal-eco-check-floorplan-selftest: $(FINAL_DEF) $(METAL_ECO_SOURCES)/files.f
	if python3 $(METAL_ECO_CHECK_FLOORPLAN) $(FINAL_DEF) --chains $(PNR_DIR)/scan_chains.json \
	  > $(METAL_ECO_DIR)/floorplan_selftest.txt; then \
	  echo "the patched check passed the base's final layout"; false; \
	fi
	grep -x "MISS revision_value: the ties read 4, wanted 5" $(METAL_ECO_DIR)/floorplan_selftest.txt
	grep -c "^MISS" $(METAL_ECO_DIR)/floorplan_selftest.txt | grep -x 1
else
metal-eco-check-floorplan-selftest: $(METAL_ECO_BASE_DIR)/final.def $(METAL_ECO_PNR_DIR)/changes.json $(METAL_ECO_SOURCES)/files.f
	FLOORPLAN_CASES=$(METAL_ECO_DIR)/floorplan_cases tests/cases/floorplan/taken_spares.sh $(METAL_ECO_CHECK_FLOORPLAN) \
	  $(METAL_ECO_BASE_DIR)/final.def $(LEVEL) $(METAL_ECO_PNR_DIR)/changes.json | tee $(METAL_ECO_DIR)/floorplan_selftest.txt
endif

# THE CHANGE ON THE PLACED NETLIST
# The query and the peak clear's change on the placed netlist and layout, proved equal to the same change on the
# synthesised netlist with registers paired by name, as CI proves the revision bits' change. A repair that split
# or merged one of the change's nets before the routed layout would fail it.
METAL_ECO_PLACED_DIR = $(BUILD_DIR)/metal_eco_placed
METAL_ECO_QUERY = python3 scripts/revision/peak_clear.py --top $(LEVEL) --prefix "$(METAL_ECO_PREFIX)" \
  $(addprefix --lib ,$(LIBERTY_SS) $(LIBERTY_MACROS))
metal-eco-placed: $(PLACED_NETLIST) $(PLACED_DEF) $(SYNTH_NETLIST)
	rm -rf $(METAL_ECO_PLACED_DIR) && mkdir -p $(METAL_ECO_PLACED_DIR)
	$(METAL_ECO_QUERY) --netlist $(PLACED_NETLIST) --def $(PLACED_DEF) --changes $(METAL_ECO_PLACED_DIR)/changes.json \
	  --tcl $(METAL_ECO_PLACED_DIR)/changes.tcl
	$(METAL_ECO_QUERY) --netlist $(PLACED_NETLIST) --changes $(METAL_ECO_PLACED_DIR)/changes.json \
	  --out $(METAL_ECO_PLACED_DIR)/placed.v
	$(METAL_ECO_QUERY) --netlist $(SYNTH_NETLIST) --changes $(METAL_ECO_PLACED_DIR)/changes.json \
	  --out $(METAL_ECO_PLACED_DIR)/synth.v
	$(call netlist_equiv_job,$(METAL_ECO_PLACED_DIR)/equivalence,$(METAL_ECO_PLACED_DIR)/synth.v,$(METAL_ECO_PLACED_DIR)/placed.v)

# HAND-OFF
metal-eco-handoff: $(METAL_ECO_FINAL_DB) $(METAL_ECO_FINAL_DEF) $(METAL_ECO_FINAL_GDS)
	$(MAKE) handoff HANDOFF_FROM=$(METAL_ECO_PNR_DIR) HANDOFF_DIR=$(METAL_ECO_HANDOFF_DIR)

# Revision E's views replace release 2.2's under handoff/. A revision with spare cells commits its own spare cell
# list and revision tie list beside its base's views, and every other view must equal the base's.
ifeq ($(METAL_ECO_SPARES),)
metal-eco-handoff-commit: metal-eco-handoff
	$(MAKE) handoff-commit HANDOFF_FROM=$(METAL_ECO_PNR_DIR) HANDOFF_DIR=$(METAL_ECO_HANDOFF_DIR)
else
METAL_ECO_COMMIT_DIR = handoff/$(if $(filter pimc,$(LEVEL)),revision_$(shell echo $(REVISION) | tr A-Z a-z),$(LEVEL)/revision_$(REVISION))
metal-eco-handoff-commit: metal-eco-handoff
	mkdir -p $(METAL_ECO_COMMIT_DIR)
	cp $(METAL_ECO_HANDOFF_DIR)/$(LEVEL)_spares.csv $(METAL_ECO_HANDOFF_DIR)/$(LEVEL)_revision.csv $(METAL_ECO_COMMIT_DIR)/
endif

# Every view of both revisions side by side.
METAL_ECO_BASE_HANDOFF = $(if $(filter pimc-F,$(LEVEL)-$(REVISION)),build/metal_eco/handoff,$(HANDOFF_DIR))
metal-eco-base-handoff:
	$(if $(filter pimc-F,$(LEVEL)-$(REVISION)),$(MAKE) --no-print-directory metal-eco-handoff LEVEL=pimc REVISION=E,$(MAKE) --no-print-directory handoff)

metal-eco-views: metal-eco-base-handoff metal-eco-handoff
	for view in $(notdir $(HANDOFF_VIEWS)); do \
	  if cmp -s $(METAL_ECO_BASE_HANDOFF)/$$view $(METAL_ECO_HANDOFF_DIR)/$$view; then echo "$$view: identical"; \
	  else echo "$$view: differs"; { diff $(METAL_ECO_BASE_HANDOFF)/$$view $(METAL_ECO_HANDOFF_DIR)/$$view | head -8; } || true; fi; \
	done | tee $(METAL_ECO_DIR)/views.txt

# SIGN-OFF OF THE ECO
# The own checks run the patched copy of the checks on the ECO's netlist and layout, with the base's floorplan
# and scan description, which the ECO keeps, and the parasitics that the sign-off command extracted.
metal-eco-bench: $(METAL_ECO_SOURCES)/files.f
	$(METAL_ECO_SIGNOFF) --only lock,design,bench --out build/signoff/$(METAL_ECO_SIGNOFF_NAME)_bench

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

# ECO PATHS
# Every leg into and out of a taken spare, with its wire delay and the slack of the worst path through it, in func
# at SS (setup) and FF (hold) on the sign-off parasitics of the ECO's layout.
metal-eco-paths: $(METAL_ECO_PNR_DIR)/changes.json
	mkdir -p $(METAL_ECO_DIR)/reports
	cells="$$(python3 -c 'import json, sys; print(" ".join(c["instance"] for c in json.load(open(sys.argv[1]))["cells"]))' \
	  $(METAL_ECO_PNR_DIR)/changes.json)"; \
	for corner in SS FF; do \
	  if [ $$corner = SS ]; then libs="$(LIBERTY_SS) $(LIBERTY_MACROS)"; check=max; \
	  else libs="$(LIBERTY_FF) $(LIBERTY_MACROS)"; check=min; fi; \
	  ECO_PATHS_LIBS="$$libs" ECO_PATHS_NETLIST=$(METAL_ECO_FINAL_NETLIST) ECO_PATHS_TOP=$(LEVEL) \
	  ECO_PATHS_SPEF=$(METAL_ECO_PARASITICS)/$$corner.spef ECO_PATHS_SDC=constraints/func.sdc ECO_PATHS_CHECK=$$check \
	  ECO_PATHS_CELLS="$$cells" sta -no_init -exit scripts/reports/eco_paths.tcl \
	  > $(METAL_ECO_DIR)/reports/eco_paths_$$corner.txt 2>&1; \
	  grep -q "^ECOPATH" $(METAL_ECO_DIR)/reports/eco_paths_$$corner.txt \
	    || { tail -5 $(METAL_ECO_DIR)/reports/eco_paths_$$corner.txt; exit 1; }; \
	  ! grep -q "^ECO[A-Z]* .* none" $(METAL_ECO_DIR)/reports/eco_paths_$$corner.txt \
	    || { grep "none" $(METAL_ECO_DIR)/reports/eco_paths_$$corner.txt; exit 1; }; \
	  grep "^ECOLEG" $(METAL_ECO_DIR)/reports/eco_paths_$$corner.txt | sort -u | sed "s/^ECOLEG /$$corner /"; \
	  grep "^ECOPATH" $(METAL_ECO_DIR)/reports/eco_paths_$$corner.txt | sed "s/^ECOPATH /$$corner /"; \
	done | tee $(METAL_ECO_DIR)/reports/eco_paths.txt

# PORT PATHS
# The revision's port paths against its base's, each within 1 ps. Both are timed here on the sign-off parasitics
# of their own configurations, so the base's whole sign-off must have run first.
METAL_ECO_BASE_PARASITICS = build/signoff/$(if $(filter pimc-F,$(LEVEL)-$(REVISION)),pimc_metal_eco,$(LEVEL))/parasitics
metal-eco-port-paths:
	$(MAKE) --no-print-directory port-paths PORT_PATHS_DEF=$(METAL_ECO_BASE_DIR)/final.def \
	  PORT_PATHS_NETLIST=$(METAL_ECO_BASE_DIR)/final.v PORT_PATHS_PARASITICS=$(METAL_ECO_BASE_PARASITICS) \
	  PORT_PATHS_WORK=$(METAL_ECO_DIR)/reports/port_paths_base PORT_PATHS_LABEL=base
	$(MAKE) --no-print-directory port-paths PORT_PATHS_DEF=$(METAL_ECO_FINAL_DEF) \
	  PORT_PATHS_NETLIST=$(METAL_ECO_FINAL_NETLIST) PORT_PATHS_PARASITICS=$(METAL_ECO_PARASITICS) \
	  PORT_PATHS_WORK=$(METAL_ECO_DIR)/reports/port_paths PORT_PATHS_LABEL=revision
	python3 scripts/reports/compare_port_paths.py $(METAL_ECO_DIR)/reports/port_paths_base.csv \
	  $(METAL_ECO_DIR)/reports/port_paths.csv | tee $(METAL_ECO_DIR)/reports/port_paths_compare.txt

# WHOLE SIGN-OFF OF A REVISION WITH SPARE CELLS
# Its configuration, the own checks, TAP paths, floorplan check and its cases, masks, views, ECO paths, port paths
# and both proofs of its netlist.
signoff-revision: metal-eco metal-eco-handoff
	status=0; \
	$(METAL_ECO_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	for step in ownchecks tap-paths check-floorplan check-floorplan-selftest masks masks-selftest views paths \
	  port-paths equivalence proof; do \
	  $(MAKE) --no-print-directory metal-eco-$$step LEVEL=$(LEVEL) REVISION=$(REVISION) || { echo "FAILED: metal-eco-$$step"; status=1; }; \
	done; \
	exit $$status

# PICTURE
# Revision E: the revision pair of bit 0 before and after the change. A revision with spare cells: the touched and
# new nets over the cells between the spare groups, on the base's layout and on the ECO's.
METAL_ECO_PICTURE = runs/$(if $(filter pimc-E,$(LEVEL)-$(REVISION)),revision_e,$(if $(filter pimc-F,$(LEVEL)-$(REVISION)),revision_f,$(LEVEL)_revision_$(REVISION)))
METAL_ECO_PICTURE_SCRIPT = flow/$(if $(METAL_ECO_SPARES),metal_eco_spares_picture.tcl,metal_eco_picture.tcl)
metal-eco-picture: $(METAL_ECO_BASE_DIR)/final.def $(METAL_ECO_FINAL_DEF)
	for layout in before after; do \
	  if [ $$layout = before ]; then def=$(METAL_ECO_BASE_DIR)/final.def; else def=$(METAL_ECO_FINAL_DEF); fi; \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$def PICTURE_FILE=$(METAL_ECO_PICTURE)_$$layout.png \
	    PICTURE_CHANGES=$(abspath $(METAL_ECO_PNR_DIR))/changes.tcl \
	    openroad -no_init -no_splash -exit $(METAL_ECO_PICTURE_SCRIPT) > $(METAL_ECO_DIR)/picture_$$layout.log 2>&1 \
	    || { tail -20 $(METAL_ECO_DIR)/picture_$$layout.log; exit 1; }; \
	done

.PHONY: metal-eco metal-eco-sources metal-eco-masks metal-eco-masks-selftest metal-eco-proof metal-eco-proof-job \
  metal-eco-equivalence metal-eco-resynth metal-eco-check-floorplan metal-eco-check-floorplan-selftest \
  metal-eco-handoff metal-eco-handoff-commit metal-eco-views metal-eco-bench metal-eco-ownchecks metal-eco-tap-paths \
  metal-eco-picture metal-eco-revision-arcs metal-eco-base-handoff metal-eco-paths metal-eco-port-paths signoff-revision metal-eco-placed

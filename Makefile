SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 4

# LEVEL
# The six-term block pimc builds into build/, as every release has; the eight-term derivative pimc8 into
# build/pimc8/. Both come from the same sources, constraints and scripts, and each level's own layout settings
# stand in flow/levels/LEVEL.tcl.
LEVEL ?= pimc
export LEVEL
BUILD_DIR = $(if $(filter pimc,$(LEVEL)),build,build/$(LEVEL))

# SOURCES
FILE_LIST ?= rtl/files.f
RTL_FILES := $(shell sed -e 's/[#].*//' -e '/^\s*$$/d' $(FILE_LIST) 2>/dev/null)
SDC_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46

# BUILD
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(LEVEL).v
PNR_DIR = $(BUILD_DIR)/pnr
LEVEL_SETTINGS = flow/levels/$(LEVEL).tcl
FLOORPLAN_SCRIPTS = flow/settings.tcl $(LEVEL_SETTINGS) flow/floorplan.tcl $(wildcard flow/floorplan_*.tcl)
FLOORPLAN_DB = $(PNR_DIR)/2_floorplan.odb
PLACE_SCRIPTS = flow/place.tcl $(wildcard flow/place_*.tcl)
PLACED_DEF = $(PNR_DIR)/3_place.def
PLACED_NETLIST = $(PNR_DIR)/3_place.v
SIGNOFF = signoff run signoff/$(LEVEL).toml -j $(THREADS)

include tools/tools.mk
include tools/hooks/ownchecks.mk
include flow/stages.mk
include flow/handoff.mk

# STEPS
synth: $(SYNTH_NETLIST)

floorplan: $(FLOORPLAN_DB)

place: $(PLACED_DEF)

equivalence: equivalence-synth

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF) --level $(LEVEL)

# The final layout keeps the placed one's floorplan, with the tree's and repair's buffers on the chains.
check-floorplan-final: $(FINAL_DEF)
	python3 scripts/check_floorplan.py $(FINAL_DEF) --level $(LEVEL)

# A derivative's cases are its own built layouts with one fault each, and its self-test takes the final layout
# beside the placed one where that has been built.
FLOORPLAN_SELFTEST = tests/cases/floorplan/$(if $(filter pimc,$(LEVEL)),,$(LEVEL)/)run.sh
check-floorplan-selftest: $(PLACED_DEF)
	$(FLOORPLAN_SELFTEST) $(PLACED_DEF)

early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF)

bench:
	$(SIGNOFF) --only lock,design,bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants

verify:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

# REVISION BENCH
# The bench that holds IDCODE and VERSION to one revision value, in four states in the simulator. The sign-off
# command runs it in two states as a second bench, and so does tb/run_bench.sh.
REVISION_BENCH_DIR = build/revision_bench
REVISION_BENCH_FILES = tb/pimc_fault_pkg.sv $(RTL_FILES) $(addprefix models/,$(addsuffix .sv,$(MACROS))) \
  tb/cells/icg_model.sv tb/cells/tie_models.sv tb/pimc_revision_tb.sv
revision-bench:
	mkdir -p $(REVISION_BENCH_DIR)
	cd $(REVISION_BENCH_DIR) && $(SIM_RUN_TOP) pimc_revision_tb $(abspath $(REVISION_BENCH_FILES)) > simulator.log 2>&1 \
	  || { tail -20 simulator.log; false; }
	grep -e '^built' -e '^forced' -e '^released' -e '^NOTE' -e '^ERROR' $(REVISION_BENCH_DIR)/simulator.log || true
	grep '^BENCH ' $(REVISION_BENCH_DIR)/simulator.log | tail -n 1 | grep -x 'BENCH PASS'

# SIGN-OFF
# Each level from a clean checkout to GDS with its hand-off views, then its whole sign-off and the project's own
# checks, and last the integration trial that reads both blocks' views together. Every step runs before the
# verdict, so that one run lists all misses. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-level LEVEL=pimc || status=1; \
	$(MAKE) --no-print-directory signoff-level LEVEL=pimc8 || status=1; \
	$(MAKE) handoff-integration || status=1; \
	$(MAKE) handoff-integration-selftest || status=1; \
	exit $$status

# One level's layout with its hand-off views, its whole sign-off, the own checks of its final layout, its TAP and
# port paths, the floorplan check and the timing models against flat timing.
signoff-level: $(FINAL_GDS) $(FINAL_DEF) handoff
	status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) ownchecks || status=1; \
	$(MAKE) tap-paths || status=1; \
	$(MAKE) port-paths || status=1; \
	$(MAKE) check-floorplan-final || status=1; \
	$(MAKE) handoff-compare || status=1; \
	exit $$status

# OWN CHECKS
# The project's own checks of the final layout, for the targets that the sign-off command does not measure
# Clock-tree figures use the parasitics that the sign-off command extracted for each corner.
SIGNOFF_PARASITICS = build/signoff/$(LEVEL)/parasitics
ownchecks:
	OWNCHECK_THREADS=$(THREADS) \
	OWNCHECK_LAYOUT=$(PNR_DIR) \
	OWNCHECK_SPEF_SLOW=$(SIGNOFF_PARASITICS)/SS.spef \
	OWNCHECK_SPEF_TYPICAL=$(SIGNOFF_PARASITICS)/TT.spef \
	OWNCHECK_SPEF_FAST=$(SIGNOFF_PARASITICS)/FF.spef \
	scripts/signoff/run_all.sh

# PORT PATHS
# The worst setup path of each edge and direction in every mode at SS, on the sign-off parasitics of the layout.
# The scan enable's tree, setup at SS and hold at FF, comes with them.
PORT_PATHS_PARASITICS ?= $(SIGNOFF_PARASITICS)
PORT_PATHS_LABEL ?= $(shell git rev-parse --short HEAD)
PORT_PATHS_DEF ?= $(FINAL_DEF)
PORT_PATHS_NETLIST ?= $(FINAL_NETLIST)
PORT_PATHS_WORK ?= $(BUILD_DIR)/reports/port_paths
LIBERTY_FF = $(subst _SS_,_FF_,$(LIBERTY_SS))
port-paths:
	python3 scripts/reports/port_paths.py --top $(LEVEL) --def $(PORT_PATHS_DEF) --netlist $(PORT_PATHS_NETLIST) \
	  --spef $(PORT_PATHS_PARASITICS)/SS.spef --spef-fast $(PORT_PATHS_PARASITICS)/FF.spef \
	  --lib $(LIBERTY_SS) $(LIBERTY_MACROS) --lib-fast $(LIBERTY_FF) $(LIBERTY_MACROS) \
	  --work $(PORT_PATHS_WORK) --csv $(PORT_PATHS_WORK).csv --label $(PORT_PATHS_LABEL)

# The floors of PORT_PATH_FLOORS, held to earlier reports' tables: release 4.0's misses them, as it should.
port-paths-selftest:
	tests/cases/port_paths/run.sh $(LEVEL)

# TAP PATHS
# The paths into and out of the TAP's update registers at SS (setup) and FF (hold), in func and shift, on the
# sign-off parasitics. The hold from clk to tck in shift at FF must cover the 1,000 ps offsets of the scan check.
TAP_PATHS_NETLIST ?= $(FINAL_NETLIST)
TAP_PATHS_PARASITICS ?= $(SIGNOFF_PARASITICS)
TAP_PATHS_WORK ?= $(BUILD_DIR)/reports/tap_paths

# The derivative's top holds the canceller as the instance u_core, and the TAP's registers with it.
TAP_PATHS_CORE = $(if $(filter pimc,$(LEVEL)),,u_core.)
tap-paths:
	python3 scripts/reports/tap_paths.py --top $(LEVEL) --core "$(TAP_PATHS_CORE)" --netlist $(TAP_PATHS_NETLIST) \
	  --spef $(TAP_PATHS_PARASITICS)/SS.spef --spef-fast $(TAP_PATHS_PARASITICS)/FF.spef \
	  --lib $(LIBERTY_SS) $(LIBERTY_MACROS) --lib-fast $(LIBERTY_FF) $(LIBERTY_MACROS) \
	  --work $(TAP_PATHS_WORK) --csv $(TAP_PATHS_WORK).csv --label $(PORT_PATHS_LABEL)

# POWER BREAKDOWN
# Where the sign-off power of the layout goes, by kind, unit, cell class, clock gate, register and threshold
# voltage, with each cell's worst setup slack at SS on the sign-off parasitics.
POWER_SIGNOFF ?= build/signoff/pimc
power-breakdown:
	python3 scripts/reports/power_breakdown.py --signoff $(POWER_SIGNOFF) --pnr $(PNR_DIR) \
	  --lib $(LIBERTY_SS) $(LIBERTY_MACROS) --work build/reports/power_breakdown \
	  --csv build/reports/power_breakdown.csv --label $(PORT_PATHS_LABEL)

ownchecks-selftest:
	tests/cases/ownchecks/run.sh

# THRESHOLD SWAPS AT PLACEMENT
# Cell types instance by instance from the floorplan to the placed layout, with the repair step that changed each
# and the worst setup slack through it. VT_SWAPS_ELECTRICAL may name a DEF written after the electrical repair,
# with its .odb beside it.
VT_SWAPS_DIR ?= $(BUILD_DIR)/reports/vt_swaps
vt-swaps:
	python3 scripts/reports/vt_swaps.py --level $(LEVEL) --pnr $(PNR_DIR) --tool "$(PNR_TOOL)" --work $(VT_SWAPS_DIR) \
	  --csv $(VT_SWAPS_DIR).csv $(if $(VT_SWAPS_ELECTRICAL),--electrical $(VT_SWAPS_ELECTRICAL))

# REVISION CHANGE
# The revision bits' nets moved to the other tie cell of their pairs in a copy of a netlist, as the metal change of
# the specification's "Metal-programmable revision" does. The copy must be proved equal to the RTL with those bits
# changed, and must be proved different from the RTL as it is. With every bit moved at once, a reader that had
# folded any bit's constant would read the old value and fail the proof.
REVISION_NETLIST ?= $(SYNTH_NETLIST)
REVISION_BITS ?= 0 1 2 3
REVISION_DIR = $(BUILD_DIR)/revision
REVISION_MASK = $(shell echo $$(( $(foreach bit,$(REVISION_BITS),(1 << $(bit)) +) 0 )))
REVISION_CHANGED = $(shell printf '%x' $$(( 0x$(REVISION_VALUE) ^ $(REVISION_MASK) )))

# The ties' instance path above u_revision, from the level's settings.
REVISION_PREFIX := $(shell sed -n 's/^set REVISION_TIE_PATTERN \(.*\)u_revision\..*/\1/p' $(LEVEL_SETTINGS))

# The six-term part's value is the revision unit's default; a derivative's is its top's DERIVATIVE_REVISION.
ifeq ($(LEVEL),pimc)
REVISION_SOURCE = pimc_revision.sv
REVISION_VALUE := $(shell sed -n "s/.*parameter logic \[3:0\] VALUE = 4'h\([0-9a-fA-F]\).*/\1/p" rtl/pimc_revision.sv)
REVISION_OLD_TEXT = VALUE = 4'h$(REVISION_VALUE)
REVISION_NEW_TEXT = VALUE = 4'h$(REVISION_CHANGED)
else
REVISION_SOURCE = $(LEVEL).sv
REVISION_VALUE := $(shell printf '%x' $$(sed -n 's/.*\.DERIVATIVE_REVISION *(\([0-9]*\)).*/\1/p' rtl/$(LEVEL).sv))
REVISION_OLD_TEXT = .DERIVATIVE_REVISION ($(shell echo $$((0x$(REVISION_VALUE)))))
REVISION_NEW_TEXT = .DERIVATIVE_REVISION ($(shell echo $$((0x$(REVISION_CHANGED)))))
endif
MOVE_TIE = python3 scripts/revision/move_tie.py --prefix "$(REVISION_PREFIX)"

revision-change: $(REVISION_NETLIST)
	rm -rf $(REVISION_DIR) && mkdir -p $(REVISION_DIR)/rtl
	$(MOVE_TIE) $(REVISION_NETLIST) $(REVISION_DIR)/changed.v $(addprefix --bit ,$(REVISION_BITS))
	cp $(RTL_FILES) $(REVISION_DIR)/rtl/
	grep -qF "$(REVISION_OLD_TEXT)" $(REVISION_DIR)/rtl/$(REVISION_SOURCE)
	sed -i "s/$(subst .,\.,$(REVISION_OLD_TEXT))/$(REVISION_NEW_TEXT)/" $(REVISION_DIR)/rtl/$(REVISION_SOURCE)
	grep -qF "$(REVISION_NEW_TEXT)" $(REVISION_DIR)/rtl/$(REVISION_SOURCE)
	sed 's|^rtl/|$(REVISION_DIR)/rtl/|' $(FILE_LIST) > $(REVISION_DIR)/rtl/files.f
	$(MAKE) --no-print-directory revision-equivalence FILE_LIST=$(REVISION_DIR)/rtl/files.f \
	  REVISION_JOB=$(REVISION_DIR)/new
	if $(MAKE) --no-print-directory revision-equivalence REVISION_JOB=$(REVISION_DIR)/old > $(REVISION_DIR)/old.log 2>&1; then \
	  echo "the changed netlist also equals the RTL with the old value $(REVISION_VALUE)"; false; \
	elif grep -q "$(EQUIV_DIFFERS)" $(REVISION_DIR)/old/out/run.txt; then \
	  echo "the changed netlist differs from the RTL with the old value $(REVISION_VALUE), as it should"; \
	else \
	  echo "the proof against the old value $(REVISION_VALUE) ended without a verdict"; tail -5 $(REVISION_DIR)/old.log; false; \
	fi
	echo "revision change on $(REVISION_NETLIST): bits $(REVISION_BITS) moved, value $(REVISION_VALUE) -> $(REVISION_CHANGED), proved"

revision-equivalence:
	$(call equiv_job,$(REVISION_JOB),$(REVISION_DIR)/changed.v)

# On a layout's netlist the proof against the RTL does not end within its budget, so the change is proved there in
# two steps: the changed synthesised netlist equals the changed RTL (revision-change), and the changed layout
# netlist equals the changed synthesised one (revision-change-layout), a proof with registers paired by name.
REVISION_LAYOUT_NETLIST ?= $(FINAL_NETLIST)
revision-change-layout: $(SYNTH_NETLIST) $(REVISION_LAYOUT_NETLIST)
	mkdir -p $(REVISION_DIR)
	$(MOVE_TIE) $(SYNTH_NETLIST) $(REVISION_DIR)/changed_synth.v $(addprefix --bit ,$(REVISION_BITS))
	$(MOVE_TIE) $(REVISION_LAYOUT_NETLIST) $(REVISION_DIR)/changed_layout.v \
	  $(addprefix --bit ,$(REVISION_BITS))
	$(call netlist_equiv_job,$(REVISION_DIR)/layout,$(REVISION_DIR)/changed_synth.v,$(REVISION_DIR)/changed_layout.v)
	echo "revision change on $(REVISION_LAYOUT_NETLIST): bits $(REVISION_BITS) moved, equal to the changed synthesised netlist"

revision-change-final: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory revision-change
	$(MAKE) --no-print-directory revision-change-layout REVISION_LAYOUT_NETLIST=$(FINAL_NETLIST)

# RELEASED NETLIST
# A metal ECO is drawn on the released database, and a changed synthesis input can redraw every cell, so each
# level's synthesised netlist must stay byte-identical to the one its released layout was built from. The hash is
# written by make release-netlist-commit from the release's build. The self-test changes one byte of a copy and
# must see the comparison fail.
RELEASE_NETLIST_HASH = tests/cases/netlist/$(LEVEL).sha256
define compare_release_netlist
	echo "$$(cat $(RELEASE_NETLIST_HASH))  $(1)" | sha256sum --check --status
endef

release-netlist: $(SYNTH_NETLIST)
	$(call compare_release_netlist,$(SYNTH_NETLIST)) \
	  || { echo "$(SYNTH_NETLIST) differs from the released synthesised netlist"; false; }
	echo "$(SYNTH_NETLIST) is byte-identical to the released synthesised netlist"

release-netlist-selftest: $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_DIR)/selftest
	sed '0,/ wire / s// wira /' $(SYNTH_NETLIST) > $(SYNTH_DIR)/selftest/changed.v
	if $(call compare_release_netlist,$(SYNTH_DIR)/selftest/changed.v); then \
	  echo "a changed netlist passed the comparison with the released one"; false; \
	fi
	echo "a netlist changed in one word fails the comparison with the released one, as it should"

release-netlist-commit: $(SYNTH_NETLIST)
	sha256sum $(SYNTH_NETLIST) | cut -d ' ' -f 1 > $(RELEASE_NETLIST_HASH)

# CONTINUOUS INTEGRATION
# Both levels run side by side as make jobs, each with part of the threads and its steps in order. For each level:
# sources, bench, coverage and mutants, then the flow through global placement, its constraints, the floorplan
# targets and the proof that the placed netlist still equals the RTL, the revision bits' change on the placed
# netlist against the same change on the synthesised one, and the comparison of the synthesised netlist with the
# released one.
CI_THREADS_pimc ?= 8
CI_THREADS_pimc8 ?= 7
CI_STEPS = verify place early check-floorplan check-floorplan-selftest port-paths-selftest equivalence-placed \
  revision-change-placed release-netlist release-netlist-selftest

ci:
	$(MAKE) --no-print-directory -j 2 ci-pimc ci-pimc8

ci-pimc ci-pimc8: ci-%:
	$(MAKE) --no-print-directory -j 1 ci-level LEVEL=$* THREADS=$(CI_THREADS_$*)

ci-level: $(CI_STEPS)

# On the placed netlist, so that a split of a revision net by placement's repair fails it. The proof of the changed
# synthesised netlist against the changed RTL is left to the release: its search is bounded by wall time and
# ended once undecided after 600 s where it had proved in about a minute three times.
revision-change-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory revision-change-layout REVISION_LAYOUT_NETLIST=$(PLACED_NETLIST)

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) build/signoff

.PHONY: vt-swaps signoff-level release-netlist release-netlist-selftest release-netlist-commit ci-pimc ci-pimc8 ci-level check-floorplan-final revision-change revision-change-placed revision-change-layout revision-change-final revision-equivalence synth floorplan place equivalence check-floorplan check-floorplan-selftest port-paths port-paths-selftest tap-paths power-breakdown early bench mutants verify revision-bench signoff ownchecks ownchecks-selftest ci clean

include = ["signoff/pimc.limits.toml", "signoff/pimc_shared.toml"]
design = "eco/design_revision_f.json"

# Release 3.1, revision F: a configuration write to BLOCK_CYCLES clears it, and the revision value moves from 5 to
# 6, by a metal-only change of revision E's routed layout that takes five spare cells. make applies the patches in
# eco/ to a copy of the sources; the ECO's netlist is revision E's synthesised netlist with bits 0 and 1 moved and
# the five spares added, and the layout is a copy of revision E's database with the same change drawn and routed.
[files]
synth = "build/metal_eco_f/synth/pimc.v"
def = "build/metal_eco_f/pnr/final.def"
gds = "build/metal_eco_f/pnr/final.gds"

# FROZEN LAYOUT
# The touched nets are routed on the block's signal layers, since the detailed router left the lower layers that
# the global route was held to, so M1 to M7 and V1 to V6 may change and the goal of 13 rerouted nets holds every
# other net on them.
[frozen]
start = "build/metal_eco/pnr/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "M1 to M7 and V1 to V6 are left out of layers: the revision vias of bits 0 and 1 move, and the peak clear's six touched nets and five new nets are routed on the signal layers"

# ECO TARGETS
# The plan's figures, set before the first ECO run: no cell changes, and 13 nets rerouted (bits 0 and 1, the
# update-or-reset net, the slot-end net, the two decode nets, the two spare groups' tie nets, and the five new
# nets). The unloaded nets that move to the other tie cells have no wires.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 13
max = 13

# POWER
# Five spare gates switch only on a configuration write, so release 2.2's bar stands. Leakage is recorded beside it.
[[goal]]
figure = "power_mw"
max = 46.6

[[goal]]
figure = "leakage_power_mw"

# FAULTS
# Revision E's final layout taken as revision F's: its netlist has no peak clear and reads revision 5.
[[fault]]
name = "revision_f_base_layout"
build = "cp build/metal_eco/pnr/final.def build/metal_eco_f/pnr/final.def"
needs = ["build/metal_eco/pnr/final.def"]
fails = "equiv"

# Revision E's synthesised netlist taken as revision F's: the bench's peak clear checks fail on it in gate
# simulation.
[[fault]]
name = "revision_f_base_netlist"
build = "cp build/metal_eco/synth/pimc.v build/metal_eco_f/synth/pimc.v"
needs = ["build/metal_eco/synth/pimc.v"]
fails = "gatesim"

# The revision bits moved but no spare taken: the bench's peak clear checks fail on it in gate simulation, where
# the base's own netlist fails first on its revision value.
[[fault]]
name = "revision_f_no_clear"
build = "python3 scripts/revision/move_tie.py build/metal_eco/synth/pimc.v build/metal_eco_f/synth/pimc.v --bit 0 --bit 1"
needs = ["build/metal_eco/synth/pimc.v"]
fails = "gatesim"

# A decode that also clears on a read beat, and one of three address bits that a write to 0x16 or 0x86 also
# meets.
[[fault]]
patch = "tests/faults/peak_clear_on_read_f.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/peak_clear_three_bits_f.patch"
fails = "bench"

# A taken spare left on its tie net: the AO22's second input stays on the group's tie cell, so the slot's end is
# never gated and the clear loses to an ending slot.
[[fault]]
name = "revision_f_spare_left_tied"
build = "python3 scripts/revision/move_pin.py build/metal_eco_f/pnr/final.def --instance spare_c4_r2_ao22 --pin A2 --net spare_c4_r2_tie"
fails = "equiv"

# The clear's priority undone: the update gate takes the slot's end again in place of the AO22's gated term, so a
# slot that ends in the clearing write's cycle loads its length.
[[fault]]
name = "revision_f_update_ungated"
build = "python3 scripts/revision/move_pin.py build/metal_eco_f/pnr/final.def --instance _086763_ --pin A --net _036709_"
fails = "equiv"

# CLOCK GATE ASSERTIONS
# As in the base configuration, on the patched bench.
[[extra_bench]]
top = "pimc_tb"
files = ["tb/pimc_fault_pkg.sv", "build/metal_eco_f/src/model/pimc_model_pkg.sv", "build/metal_eco_f/src/tb/pimc_tb.sv",
         "tb/pimc_gate_checks.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload",
  "+test=lag",
  "+test=reset",
  "+test=stall",
  "+test=config",
  "+test=tap",
  "+test=transfer",
  "+test=stress +seed=1",
  "+test=stress +seed=2",
  "+test=mbist_fault",
  "+test=tap_update",
  "+test=tap_reset"
]

# REVISION VALUE
[[extra_bench]]
top = "pimc_revision_tb"
files = ["build/metal_eco_f/src/tb/pimc_revision_tb.sv"]
timescale = "1ns/1ps"

# HAND-OFF VIEWS
# The views that revision F leaves as revision E had them, against those that handoff/ holds, and its own spare
# cell list and revision tie list under handoff/revision_f/.
[[rebuilt]]
committed = "handoff/pimc.lef"
built = "build/metal_eco_f/handoff/pimc.lef"

[[rebuilt]]
committed = "handoff/pimc_func_SS.lib"
built = "build/metal_eco_f/handoff/pimc_func_SS.lib"

[[rebuilt]]
committed = "handoff/pimc_func_TT.lib"
built = "build/metal_eco_f/handoff/pimc_func_TT.lib"

[[rebuilt]]
committed = "handoff/pimc_func_FF.lib"
built = "build/metal_eco_f/handoff/pimc_func_FF.lib"

[[rebuilt]]
committed = "handoff/pimc_shift_SS.lib"
built = "build/metal_eco_f/handoff/pimc_shift_SS.lib"

[[rebuilt]]
committed = "handoff/pimc_shift_TT.lib"
built = "build/metal_eco_f/handoff/pimc_shift_TT.lib"

[[rebuilt]]
committed = "handoff/pimc_shift_FF.lib"
built = "build/metal_eco_f/handoff/pimc_shift_FF.lib"

[[rebuilt]]
committed = "handoff/pimc_capture_SS.lib"
built = "build/metal_eco_f/handoff/pimc_capture_SS.lib"

[[rebuilt]]
committed = "handoff/pimc_capture_TT.lib"
built = "build/metal_eco_f/handoff/pimc_capture_TT.lib"

[[rebuilt]]
committed = "handoff/pimc_capture_FF.lib"
built = "build/metal_eco_f/handoff/pimc_capture_FF.lib"

[[rebuilt]]
committed = "handoff/pimc_pins.csv"
built = "build/metal_eco_f/handoff/pimc_pins.csv"

[[rebuilt]]
committed = "handoff/pins.rst"
built = "build/metal_eco_f/handoff/pins.rst"

[[rebuilt]]
committed = "handoff/revision_f/pimc_spares.csv"
built = "build/metal_eco_f/handoff/pimc_spares.csv"

[[rebuilt]]
committed = "handoff/revision_f/pimc_revision.csv"
built = "build/metal_eco_f/handoff/pimc_revision.csv"

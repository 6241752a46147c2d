include = ["signoff/pimc8.limits.toml", "signoff/pimc8_shared.toml"]
design = "eco/design_pimc8_revision_2.json"

# Release 3.1, pimc8 revision 2: a configuration write to BLOCK_CYCLES clears it, and the revision value moves
# from 1 to 2, by a metal-only change of release 3.0's routed layout that takes five spare cells. make applies the
# patches in eco/ to a copy of the sources; the ECO's netlist is release 3.0's synthesised netlist with bits 0 and
# 1 moved and the five spares added, and the layout is a copy of release 3.0's database with the same change drawn
# and routed.
[files]
synth = "build/pimc8/metal_eco_2/synth/pimc8.v"
def = "build/pimc8/metal_eco_2/pnr/final.def"
gds = "build/pimc8/metal_eco_2/pnr/final.gds"

# FROZEN LAYOUT
# The touched nets are routed on the block's signal layers, since the detailed router left the lower layers that
# the global route was held to, so M1 to M7 and V1 to V6 may change and the goal of 13 rerouted nets holds every
# other net on them.
[frozen]
start = "build/pimc8/pnr/final.def"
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
# The derivative has no power bar. Five spare gates switch only on a configuration write, so release 3.0's
# 57.08 mW stands with 0.1% for them. Leakage is recorded beside it.
[[goal]]
figure = "power_mw"
max = 57.14

[[goal]]
figure = "leakage_power_mw"

# FAULTS
# Release 3.0's final layout taken as revision 2's: its netlist has no peak clear and reads revision 1.
[[fault]]
name = "pimc8_revision_2_base_layout"
build = "cp build/pimc8/pnr/final.def build/pimc8/metal_eco_2/pnr/final.def"
needs = ["build/pimc8/pnr/final.def"]
fails = "equiv"

# Release 3.0's synthesised netlist taken as revision 2's: the bench's peak clear checks fail on it in gate
# simulation.
[[fault]]
name = "pimc8_revision_2_base_netlist"
build = "cp build/pimc8/synth/pimc8.v build/pimc8/metal_eco_2/synth/pimc8.v"
needs = ["build/pimc8/synth/pimc8.v"]
fails = "gatesim"

# The revision bits moved but no spare taken: the bench's peak clear checks fail on it in gate simulation, where
# the base's own netlist fails first on its revision value.
[[fault]]
name = "pimc8_revision_2_no_clear"
build = "python3 scripts/revision/move_tie.py build/pimc8/synth/pimc8.v build/pimc8/metal_eco_2/synth/pimc8.v --bit 0 --bit 1 --prefix u_core."
needs = ["build/pimc8/synth/pimc8.v"]
fails = "gatesim"

# A decode that also clears on a read beat, and one of three address bits that a write to 0x16 or 0x86 also
# meets.
[[fault]]
patch = "tests/faults/peak_clear_on_read_pimc8_2.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/peak_clear_three_bits_pimc8_2.patch"
fails = "bench"

# A taken spare left on its tie net: the AO22's second input stays on the group's tie cell, so the slot's end is
# never gated and the clear loses to an ending slot.
[[fault]]
name = "pimc8_revision_2_spare_left_tied"
build = "python3 scripts/revision/move_pin.py build/pimc8/metal_eco_2/pnr/final.def --instance spare_c5_r3_ao22 --pin A2 --net spare_c5_r3_tie"
fails = "equiv"

# The clear's priority undone: the update gate takes the slot's end again in place of the AO22's gated term, so a
# slot that ends in the clearing write's cycle loads its length.
[[fault]]
name = "pimc8_revision_2_update_ungated"
build = "python3 scripts/revision/move_pin.py build/pimc8/metal_eco_2/pnr/final.def --instance _094969_ --pin A --net _045413_"
fails = "equiv"

# CLOCK GATE ASSERTIONS
# As in the base configuration, on the patched bench.
[[extra_bench]]
top = "pimc_tb"
files = ["tb/pimc_fault_pkg.sv", "build/pimc8/metal_eco_2/src/model/pimc_model_pkg.sv", "build/pimc8/metal_eco_2/src/tb/pimc_tb.sv",
         "tb/pimc_gate_checks.sv"]
timescale = "1ns/1ps"
defines = { PIMC8 = "1" }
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
files = ["build/pimc8/metal_eco_2/src/tb/pimc_revision_tb.sv"]
timescale = "1ns/1ps"
defines = { PIMC8 = "1" }

# HAND-OFF VIEWS
# The views that revision 2 leaves as release 3.0 had them, against those that handoff/pimc8/ holds, and its own
# spare cell list and revision tie list under handoff/pimc8/revision_2/.
[[rebuilt]]
committed = "handoff/pimc8/pimc8.lef"
built = "build/pimc8/metal_eco_2/handoff/pimc8.lef"

[[rebuilt]]
committed = "handoff/pimc8/pimc8_func_SS.lib"
built = "build/pimc8/metal_eco_2/handoff/pimc8_func_SS.lib"

[[rebuilt]]
committed = "handoff/pimc8/pimc8_func_TT.lib"
built = "build/pimc8/metal_eco_2/handoff/pimc8_func_TT.lib"

[[rebuilt]]
committed = "handoff/pimc8/pimc8_func_FF.lib"
built = "build/pimc8/metal_eco_2/handoff/pimc8_func_FF.lib"

[[rebuilt]]
committed = "handoff/pimc8/pimc8_shift_SS.lib"
built = "build/pimc8/metal_eco_2/handoff/pimc8_shift_SS.lib"

[[rebuilt]]
committed = "handoff/pimc8/pimc8_shift_TT.lib"
built = "build/pimc8/metal_eco_2/handoff/pimc8_shift_TT.lib"

[[rebuilt]]
committed = "handoff/pimc8/pimc8_shift_FF.lib"
built = "build/pimc8/metal_eco_2/handoff/pimc8_shift_FF.lib"

[[rebuilt]]
committed = "handoff/pimc8/pimc8_capture_SS.lib"
built = "build/pimc8/metal_eco_2/handoff/pimc8_capture_SS.lib"

[[rebuilt]]
committed = "handoff/pimc8/pimc8_capture_TT.lib"
built = "build/pimc8/metal_eco_2/handoff/pimc8_capture_TT.lib"

[[rebuilt]]
committed = "handoff/pimc8/pimc8_capture_FF.lib"
built = "build/pimc8/metal_eco_2/handoff/pimc8_capture_FF.lib"

[[rebuilt]]
committed = "handoff/pimc8/pimc8_pins.csv"
built = "build/pimc8/metal_eco_2/handoff/pimc8_pins.csv"

[[rebuilt]]
committed = "handoff/pimc8/pins.rst"
built = "build/pimc8/metal_eco_2/handoff/pins.rst"

[[rebuilt]]
committed = "handoff/pimc8/pimc8_mbist.csv"
built = "build/pimc8/metal_eco_2/handoff/pimc8_mbist.csv"

[[rebuilt]]
committed = "handoff/pimc8/revision_2/pimc8_spares.csv"
built = "build/pimc8/metal_eco_2/handoff/pimc8_spares.csv"

[[rebuilt]]
committed = "handoff/pimc8/revision_2/pimc8_revision.csv"
built = "build/pimc8/metal_eco_2/handoff/pimc8_revision.csv"

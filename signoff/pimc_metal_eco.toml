include = ["signoff/pimc.limits.toml", "signoff/pimc_shared.toml"]
design = "eco/design.json"

# Release 2.3, revision E: the revision value moved from 4 to 5 by a metal-only change of release 2.2's routed
# layout. make applies the patches in eco/ to a copy of the sources; the ECO's netlist is release 2.2's
# synthesised netlist with bit 0's net on the tie-high cell, and the layout is a copy of release 2.2's database
# with the same change drawn in V1 and M2.
[files]
synth = "build/metal_eco/synth/pimc.v"
def = "build/metal_eco/pnr/final.def"
gds = "build/metal_eco/pnr/final.gds"

# FROZEN LAYOUT
# V1 and M2 change at the revision pair. The frozen check counts a via on its bottom layer, so the moved V1 via
# shows on M1 too, although its M1 pad lies inside the tie cells' pins and the M1 mask stays as it was: M1 is
# left out here and held by the comparison of the two GDS files.
[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M3", "M4", "M5", "M6", "M7", "M8", "M9", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "M1, V1 and M2 are left out of layers: the via on bit 0's revision pin and the M2 stub that meets it move from the tie-low to the tie-high cell"

# ECO TARGETS
# The plan's figures, set before the first ECO run: no cell changes, and bit 0's net is the only one rerouted.
# The unloaded net that moves to the tie-low cell has no wires.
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
min = 1
max = 1

# POWER
# Revision E changes one constant net, so release 2.2's bar stands. Leakage is recorded beside it.
[[goal]]
figure = "power_mw"
max = 46.6

[[goal]]
figure = "leakage_power_mw"

# FAULTS
# Bit 0 left on its tie-low cell: release 2.2's final DEF taken as the ECO's. The IDCODE and VERSION registers
# then read a constant that the ECO's netlist does not give them.
[[fault]]
name = "revision_bit0_unmoved"
build = "cp build/pnr/final.def build/metal_eco/pnr/final.def"
needs = ["build/pnr/final.def"]
fails = "equiv"

# The old V1 via left on the tie-low pin beside the new one: connections and rerouted nets are right, but the via
# shorts bit 0's net to the unloaded net on the tie-low output.
[[fault]]
name = "revision_bit0_old_via_kept"
build = "python3 scripts/revision/add_via.py build/metal_eco/pnr/final.def --net _012636_ --via VIA12 --at 120015 8289"
fails = "routing"

# CLOCK GATE ASSERTIONS
# As in the base configuration, on the patched bench.
[[extra_bench]]
top = "pimc_tb"
files = ["tb/pimc_fault_pkg.sv", "build/metal_eco/src/model/pimc_model_pkg.sv", "build/metal_eco/src/tb/pimc_tb.sv",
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
files = ["build/metal_eco/src/tb/pimc_revision_tb.sv"]
timescale = "1ns/1ps"

# HAND-OFF VIEWS
# Revision E's views, which handoff/ holds from release 2.3 on.
[[rebuilt]]
committed = "handoff/pimc.lef"
built = "build/metal_eco/handoff/pimc.lef"

[[rebuilt]]
committed = "handoff/pimc_func_SS.lib"
built = "build/metal_eco/handoff/pimc_func_SS.lib"

[[rebuilt]]
committed = "handoff/pimc_func_TT.lib"
built = "build/metal_eco/handoff/pimc_func_TT.lib"

[[rebuilt]]
committed = "handoff/pimc_func_FF.lib"
built = "build/metal_eco/handoff/pimc_func_FF.lib"

[[rebuilt]]
committed = "handoff/pimc_shift_SS.lib"
built = "build/metal_eco/handoff/pimc_shift_SS.lib"

[[rebuilt]]
committed = "handoff/pimc_shift_TT.lib"
built = "build/metal_eco/handoff/pimc_shift_TT.lib"

[[rebuilt]]
committed = "handoff/pimc_shift_FF.lib"
built = "build/metal_eco/handoff/pimc_shift_FF.lib"

[[rebuilt]]
committed = "handoff/pimc_capture_SS.lib"
built = "build/metal_eco/handoff/pimc_capture_SS.lib"

[[rebuilt]]
committed = "handoff/pimc_capture_TT.lib"
built = "build/metal_eco/handoff/pimc_capture_TT.lib"

[[rebuilt]]
committed = "handoff/pimc_capture_FF.lib"
built = "build/metal_eco/handoff/pimc_capture_FF.lib"

[[rebuilt]]
committed = "handoff/pimc_pins.csv"
built = "build/metal_eco/handoff/pimc_pins.csv"

[[rebuilt]]
committed = "handoff/pins.rst"
built = "build/metal_eco/handoff/pins.rst"

[[rebuilt]]
committed = "handoff/pimc_spares.csv"
built = "build/metal_eco/handoff/pimc_spares.csv"

include = ["signoff/pimc.limits.toml", "signoff/pimc_shared.toml"]
design = "eco/design.json"

# Release 1.2: the TAP update edge changed by a functional ECO on the routed layout of release 1.1. make applies
# the patches in eco/ to a copy of the sources, synthesises that copy again and edits a copy of the base layout.
[files]
synth = "build/functional_eco/synth/pimc.v"
def = "build/functional_eco/pnr/final.def"
gds = "build/functional_eco/pnr/final.gds"

# FROZEN LAYOUT
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_tap.ir_q[0]$_DFFE_PN1P_", "u_tap.ir_q[1]$_DFFE_PN0P_", "u_tap.ir_q[2]$_DFFE_PN0P_", "u_tap.ir_q[3]$_DFFE_PN0P_",
  "u_tap.start_q$_DFFE_PP_",
  "u_tap.ir_q[0]$_DFFE_NN1P_", "u_tap.ir_q[1]$_DFFE_NN0P_", "u_tap.ir_q[2]$_DFFE_NN0P_", "u_tap.ir_q[3]$_DFFE_NN0P_",
  "u_tap.start_q$_DFFE_NP_",
]
reason = "the instruction register and the MBIST start bit move to the falling edge of tck: each old register is removed and a new one of that edge takes its site, and the clock tree gains them as sinks through the inverted tck net"

# ECO TARGETS
# The plan's figures, set before the first ECO run: the five registers of the change, no base cell moved, and
# the six nets that lose or gain a pin or reach a moved pin.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "nets_rerouted"
max = 6

# FAULTS
# The ECO'd copy of the TAP put back to release 1.1 must fail the bench: the tap_update run, and the assertion on
# the instruction's update edge with it.
[[fault]]
name = "tap_update_reverted"
build = "cp rtl/pimc_tap.sv build/functional_eco/src/rtl/pimc_tap.sv"
fails = "bench"

# HAND-OFF VIEWS
# The ECO's views, which handoff/ holds from release 1.2 on.
[[rebuilt]]
committed = "handoff/pimc.lef"
built = "build/functional_eco/handoff/pimc.lef"

[[rebuilt]]
committed = "handoff/pimc_func_SS.lib"
built = "build/functional_eco/handoff/pimc_func_SS.lib"

[[rebuilt]]
committed = "handoff/pimc_func_TT.lib"
built = "build/functional_eco/handoff/pimc_func_TT.lib"

[[rebuilt]]
committed = "handoff/pimc_func_FF.lib"
built = "build/functional_eco/handoff/pimc_func_FF.lib"

[[rebuilt]]
committed = "handoff/pimc_shift_SS.lib"
built = "build/functional_eco/handoff/pimc_shift_SS.lib"

[[rebuilt]]
committed = "handoff/pimc_shift_TT.lib"
built = "build/functional_eco/handoff/pimc_shift_TT.lib"

[[rebuilt]]
committed = "handoff/pimc_shift_FF.lib"
built = "build/functional_eco/handoff/pimc_shift_FF.lib"

[[rebuilt]]
committed = "handoff/pimc_capture_SS.lib"
built = "build/functional_eco/handoff/pimc_capture_SS.lib"

[[rebuilt]]
committed = "handoff/pimc_capture_TT.lib"
built = "build/functional_eco/handoff/pimc_capture_TT.lib"

[[rebuilt]]
committed = "handoff/pimc_capture_FF.lib"
built = "build/functional_eco/handoff/pimc_capture_FF.lib"

[[rebuilt]]
committed = "handoff/pimc_pins.csv"
built = "build/functional_eco/handoff/pimc_pins.csv"

[[rebuilt]]
committed = "handoff/pins.rst"
built = "build/functional_eco/handoff/pins.rst"

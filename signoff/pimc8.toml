include = ["signoff/pimc8.limits.toml", "signoff/pimc8_shared.toml"]
design = "designs/pimc8.json"

[files]
synth = "build/pimc8/synth/pimc8.v"
def = "build/pimc8/pnr/final.def"
gds = "build/pimc8/pnr/final.gds"

# CLOCK GATE ASSERTIONS
# As for the six-term block: the checks are bound into the units, so they run as a second bench with the same
# runs, and the define picks the eight-term top as in the bench of the design description.
[[extra_bench]]
top = "pimc_tb"
files = ["tb/pimc_fault_pkg.sv", "model/pimc_model_pkg.sv", "tb/pimc_tb.sv", "tb/pimc_gate_checks.sv"]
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
# IDCODE and VERSION must follow the revision unit's output together, through a module bound into the unit
# (u_core.u_revision here). The mutant runs simulate a flat netlist with no unit to bind into, where it checks
# the value as built.
[[extra_bench]]
top = "pimc_revision_tb"
files = ["tb/pimc_revision_tb.sv"]
timescale = "1ns/1ps"
defines = { PIMC8 = "1" }

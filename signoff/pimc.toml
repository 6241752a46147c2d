include = ["signoff/pimc.limits.toml", "signoff/pimc_shared.toml"]
design = "design.json"

[files]
synth = "build/synth/pimc.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# POWER
# Full-load power: release 2.1 drew 46.10 mW in the same workload and corner, and the spare cells, revision ties,
# peak clear and output valid clear may add their leakage only, so the bar is 2.1's figure plus 1%. Leakage is
# recorded beside it.
[[goal]]
figure = "power_mw"
max = 46.6

[[goal]]
figure = "leakage_power_mw"

# CLOCK GATE ASSERTIONS
# The checks are bound into the units, which the bench of design.json may not reach into, so they run as a
# second bench with the same runs.
[[extra_bench]]
top = "pimc_tb"
files = ["tb/pimc_fault_pkg.sv", "model/pimc_model_pkg.sv", "tb/pimc_tb.sv", "tb/pimc_gate_checks.sv"]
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
# IDCODE and VERSION must follow the revision unit's output together. The bench forces that output through a
# module bound into the unit, which the bench of design.json may not reach into, so it runs as a bench of its
# own. The mutant runs simulate a flat netlist with no unit to bind into, where it checks the value as built.
[[extra_bench]]
top = "pimc_revision_tb"
files = ["tb/pimc_revision_tb.sv"]
timescale = "1ns/1ps"

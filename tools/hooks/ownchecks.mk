# OWN SIGN-OFF CHECKS
# Four-state simulation of the final netlist for the unknown-output check. The check fills in {top}, {files}
# (a file list) and {plusargs}. Timing is left out, because the netlist runs without delays from an unknown start.
OWNCHECK_FOUR_STATE_SIM = poppy sim -nospecify --threads $(THREADS) --seed 1 --top {top} -f {files} {plusargs}
export OWNCHECK_FOUR_STATE_SIM

# Layout sessions of the own checks (chains, utilization, clock tree) run in the place-and-route tool.
OWNCHECK_LAYOUT_TOOL = laypnr
export OWNCHECK_LAYOUT_TOOL

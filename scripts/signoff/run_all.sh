#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
checks=$root/scripts/signoff

# LEVEL
# The six-term block pimc is built in build/, a derivative such as pimc8 in build/LEVEL/. The level is also the
# top module of its netlist.
level=${LEVEL:-pimc}
if [ "$level" = pimc ]; then
  build=$root/build
else
  build=$root/build/$level
fi
layout=${OWNCHECK_LAYOUT:-$build/pnr}
export OWNCHECK_BUILD_DIR=${OWNCHECK_BUILD_DIR:-$build/ownchecks}

# FINAL LAYOUT FILES
netlist=${OWNCHECK_NETLIST:-$layout/final.v}
def=${OWNCHECK_DEF:-$layout/final.def}
floorplan_def=${OWNCHECK_FLOORPLAN_DEF:-$layout/2_floorplan.def}
scan_chains=${OWNCHECK_SCAN_CHAINS:-$layout/scan_chains.json}
parasitics=(
  --spef "slow=${OWNCHECK_SPEF_SLOW:-$layout/final_slow.spef}"
  --spef "fast=${OWNCHECK_SPEF_FAST:-$layout/final_fast.spef}"
  --spef "typical=${OWNCHECK_SPEF_TYPICAL:-$layout/final_typical.spef}"
)

# CHECKS
# Every check runs even after a miss, so that one run lists them all.
passed=0
failed=0
verdicts=()

run_check() {
  local log
  local output
  log=$(mktemp)
  "$@" 2>&1 | tee "$log"
  output=$(grep '^OWNCHECK ' "$log" | tail -n 1)
  rm -f "$log"
  if [ -z "$output" ]; then
    output="OWNCHECK $(basename "$2" .py) FAIL gave no verdict"
  fi
  verdicts+=("$output")
  if [[ $output == *" PASS "* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

cd "$root"
echo "own checks of $level on $layout"
run_check python3 "$checks/slvt_share.py" "$netlist" --top "$level"
outline=($(awk '$1 == "set" && ($2 == "CORE_WIDTH" || $2 == "CORE_HEIGHT") {print $3}' "flow/levels/$level.tcl"))
lowest=$(awk '$1 == "set" && $2 == "UTILIZATION_START_LOWEST" {print $3}' "flow/levels/$level.tcl")
run_check python3 "$checks/utilization.py" --floorplan "$floorplan_def" --final "$def" --fixed-outline "${outline[@]}" \
  --lowest "$lowest"
run_check python3 "$checks/chains.py" "$def"
run_check python3 "$checks/scan_shift.py" "$netlist" --chains "$scan_chains" --top "$level"
run_check python3 "$checks/xcheck.py" "$netlist" --top "$level"
run_check python3 "$checks/mbist_netlist.py" "$netlist" --top "$level"
run_check python3 "$checks/clock_tree.py" "$def" "${parasitics[@]}"

# SUMMARY
printf '%s\n' "${verdicts[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

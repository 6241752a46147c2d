#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
checks=$root/scripts/signoff
layout=$root/build/pnr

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
run_check python3 "$checks/slvt_share.py" "$netlist"
outline=($(awk '$1 == "set" && ($2 == "CORE_WIDTH" || $2 == "CORE_HEIGHT") {print $3}' flow/settings.tcl))
run_check python3 "$checks/utilization.py" --floorplan "$floorplan_def" --final "$def" --fixed-outline "${outline[@]}"
run_check python3 "$checks/chains.py" "$def"
run_check python3 "$checks/scan_shift.py" "$netlist" --chains "$scan_chains"
run_check python3 "$checks/xcheck.py" "$netlist"
run_check python3 "$checks/mbist_netlist.py" "$netlist"
run_check python3 "$checks/clock_tree.py" "$def" "${parasitics[@]}"

# SUMMARY
printf '%s\n' "${verdicts[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

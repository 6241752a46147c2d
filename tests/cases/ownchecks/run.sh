#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/ownchecks
checks=$root/scripts/signoff
netlist=${OWNCHECK_NETLIST:-$root/build/pnr/final.v}
shown=0
missed=0

# Runs one check on a bad input and wants its verdict to be FAIL for the named reason, not for any other.
expect_fail() {
  local name=$1
  local reason=$2
  shift 2
  local verdict
  verdict=$("$@" 2>&1 | grep '^OWNCHECK ' | tail -n 1)
  if [[ $verdict == *" FAIL "* && $verdict == *"$reason"* ]]; then
    echo "$name: $verdict"
    shown=$((shown + 1))
  else
    echo "$name: expected a FAIL on '$reason', got: ${verdict:-no verdict}"
    missed=$((missed + 1))
  fi
}

# EIGHT-TERM DERIVATIVE
# Where a check's pimc8 path is new: its top module in the bench and the netlist reader, its 13-macro MBIST map,
# IDCODE and read responses. A six-term netlist given the derivative's top name stands for a derivative that
# kept the six-term part number and revision.
pimc8_cases() {
  local final=${OWNCHECK_NETLIST:-$root/build/pimc8/pnr/final.v}
  local six_term=${OWNCHECK_SIX_TERM_NETLIST:-$root/build/pnr/final.v}
  local renamed=${OWNCHECK_CASES:-$root/build/pimc8/ownchecks_cases}
  export OWNCHECK_BUILD_DIR=${OWNCHECK_BUILD_DIR:-$root/build/pimc8/ownchecks_selftest}
  rm -rf "$renamed"
  mkdir -p "$renamed/slvt_share" "$renamed/scan_shift"
  for name in slvt_share/pimc scan_shift/pimc; do
    sed 's/^module pimc (/module pimc8 (/' "$cases/$name.v" > "$renamed/$name.v"
  done
  sed 's/^module pimc (/module pimc8 (/' "$six_term" > "$renamed/six_term.v"

  expect_fail "slvt_share, pimc8, two of three cells SLVT" "66.7% SLVT" \
    python3 "$checks/slvt_share.py" "$renamed/slvt_share/pimc.v" --top pimc8
  expect_fail "scan_shift, pimc8, a flop that the description leaves out" \
    "chain 5 of 1 flops shifts out after 2 cycles" \
    python3 "$checks/scan_shift.py" "$renamed/scan_shift/pimc.v" --top pimc8 \
    --chains "$cases/scan_shift/scan_chains.json"
  expect_fail "mbist_netlist, pimc8, uplink macro with a stuck read bit" "MBIST fails on uplink (13 macros" \
    python3 "$checks/mbist_netlist.py" "$final" --top pimc8 \
    --macro-model "fakeram_256x64=$cases/mbist_netlist/fakeram_256x64_stuck.v"
  expect_fail "mbist_netlist, pimc8, the six-term part and revision" "IDCODE after reset reads 75043001" \
    python3 "$checks/mbist_netlist.py" "$renamed/six_term.v" --top pimc8
  expect_fail "xcheck, pimc8, the six-term VERSION" "read responses 50494d43 00070006" \
    python3 "$checks/xcheck.py" "$renamed/six_term.v" --top pimc8 --scenario running_spaced
}

cd "$root"
level=${LEVEL:-pimc}
if [ "$level" = pimc8 ]; then
  pimc8_cases
  echo "$shown of $((shown + missed)) bad inputs fail as they should"
  [ "$missed" -eq 0 ]
  exit
fi

expect_fail "slvt_share, two of three cells SLVT" "66.7% SLVT" \
  python3 "$checks/slvt_share.py" "$cases/slvt_share/pimc.v"
expect_fail "slvt_share, spare cells that would hide the function's share" "12 spare cells apart, 13.3% with them" \
  python3 "$checks/slvt_share.py" "$cases/slvt_share_spares/pimc.v"
expect_fail "utilization, far below the starting target" "starting 22.8%" \
  python3 "$checks/utilization.py" --floorplan "$cases/chains/pimc.def" --final "$cases/chains/pimc.def"
expect_fail "utilization, a core other than the fixed outline" "is not the fixed outline" \
  python3 "$checks/utilization.py" --floorplan "$cases/chains/pimc.def" --final "$cases/chains/pimc.def" \
  --fixed-outline 231.984 155.520
expect_fail "utilization, a shrunk netlist on the fixed outline" "starting 52.2% (from 52.5 to 55)" \
  python3 "$checks/utilization.py" --floorplan "$cases/utilization_shrunk/pimc.def" \
  --final "$cases/utilization_shrunk/pimc.def" --fixed-outline 231.984 155.520
expect_fail "chains, one chain two flops longer" "lengths 1 to 3 differ by 2 flops" \
  python3 "$checks/chains.py" "$cases/chains/pimc.def"
expect_fail "chains, a function flop in no chain beside a spare flop in none" \
  "1 scan flops of the function in no chain, such as left_out_flop" \
  python3 "$checks/chains.py" "$cases/chains_left_out/pimc.def"
expect_fail "scan_shift, a flop that the description leaves out" "chain 5 of 1 flops shifts out after 2 cycles" \
  python3 "$checks/scan_shift.py" "$cases/scan_shift/pimc.v" --chains "$cases/scan_shift/scan_chains.json"
expect_fail "scan_shift, a falling-edge tck flop right behind the lockup latch" \
  "chain 8 of 3 flops shifts out after 2 cycles, inverted 1 with tck +100 ps" \
  python3 "$checks/scan_shift.py" "$cases/scan_shift_lag/pimc.v" --chains "$cases/scan_shift_lag/scan_chains.json"
expect_fail "xcheck, dl_tready from a flop without reset" "unknown control outputs over" \
  python3 "$checks/xcheck.py" "$cases/xcheck/pimc.v"
expect_fail "mbist_netlist, no TAP behind the pins" "IDCODE after reset reads 00000000" \
  python3 "$checks/mbist_netlist.py" "$cases/mbist_netlist/pimc.v"
expect_fail "mbist_netlist, uplink macro with a stuck read bit" "MBIST fails on uplink" \
  python3 "$checks/mbist_netlist.py" "$netlist" --macro-model "fakeram_256x64=$cases/mbist_netlist/fakeram_256x64_stuck.v"
expect_fail "clock_tree, clock-path slew limit below any cell" "ps over 1 ps at" \
  python3 "$checks/clock_tree.py" "$cases/chains/pimc.def" --mode "func=$cases/clock_tree/clock_limit.sdc" \
  --corners slow --estimate-parasitics
expect_fail "clock_tree, shift mode with a clock gate held closed" "stops at 1 pins that clock no register" \
  python3 "$checks/clock_tree.py" "$cases/clock_tree/gated.def" --mode "shift=$cases/clock_tree/closed_gate.sdc" \
  --corners slow --estimate-parasitics

echo "$shown of $((shown + missed)) bad inputs fail as they should"
[ "$missed" -eq 0 ]

#!/bin/bash
set -uo pipefail

# The change list must refuse a new netlist whose change reaches past the registers of the changed module: each
# case edits a copy of the ECO's synthesised netlist and wants the named refusal.
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${FUNCTIONAL_ECO_SELFTEST_DIR:-$root/build/functional_eco/selftest}
base=$root/build/pnr/final.v
new=$root/build/functional_eco/synth/pimc.v
libs=("$@")
shown=0
missed=0
mkdir -p "$work"

# Swaps the data inputs of two registers in a copy of the new netlist.
swap_data() {
  python3 - "$new" "$1" "$2" "$3" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
statements = []
for name in sys.argv[2:4]:
    match = re.search(re.escape("\\" + name) + r"\s*\((.*?)\);", text, re.S)
    statements.append((match.group(0), re.search(r"\.D\(([^()]*)\)", match.group(1)).group(1)))
(first, first_net), (second, second_net) = statements
text = text.replace(first, first.replace(f".D({first_net})", f".D({second_net})"))
text = text.replace(second, second.replace(f".D({second_net})", f".D({first_net})"))
open(sys.argv[4], "w").write(text)
PY
}

expect_refusal() {
  local name=$1
  local netlist=$2
  local reason=$3
  local output
  output=$(python3 "$root/scripts/functional_eco/change_list.py" --base "$base" --new "$netlist" \
    --rtl "$root/build/functional_eco/src/rtl" --patch "$root/eco/tap_update_rtl.patch" \
    --scan "$root/build/pnr/scan_chains.json" --inserted-port scan_out "${libs[@]}" \
    --out "$work/$name.json" --tcl "$work/$name.tcl" --scan-out "$work/$name.scan.json" 2>&1)
  if [ $? -ne 0 ] && [[ $output == *"$reason"* ]]; then
    echo "$name: refused ($reason)"
    shown=$((shown + 1))
  else
    echo "$name: not refused as expected"
    echo "$output" | tail -n 4
    missed=$((missed + 1))
  fi
}

# CASES
swap_data 'u_mbist_start_sync.sync_first_q$_DFF_P_' 'u_mbist_done_sync.sync_first_q$_DFF_P_' "$work/border.v"
expect_refusal border "$work/border.v" "registers outside u_tap change"
swap_data 'u_tap.dr_shift_q[3]$_DFFE_PP_' 'u_tap.dr_shift_q[4]$_DFFE_PP_' "$work/cone.v"
expect_refusal cone "$work/cone.v" "copying input cones is not supported"

echo "$shown refused, $missed missed"
[ "$missed" -eq 0 ]

#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/floorplan
check=$root/scripts/check_floorplan.py
placed_def=${1:-$root/build/pnr/3_place.def}
shown=0
missed=0

# Runs the check on a bad input and wants each named miss. With a pattern given, every pin miss must match it, so
# that the case fails for its own fault and not for another.
expect_fail() {
  local name=$1
  local def_file=$2
  local pin_pattern=$3
  shift 3
  local output
  local code
  local reason
  local fault=""
  output=$(python3 "$check" "$def_file" --chains "${def_file%.def}_scan_chains.json" 2>&1)
  code=$?
  if [ "$code" -eq 0 ]; then
    fault="the check passed"
  fi
  for reason in "$@"; do
    if [[ $output != *"MISS $reason"* ]]; then
      fault="$fault; no miss '$reason'"
    fi
  done
  if [ -n "$pin_pattern" ] && grep '^MISS pin' <<< "$output" | grep -Evq "$pin_pattern"; then
    fault="$fault; other pin misses"
  fi
  if [ -z "$fault" ]; then
    echo "$name: fails on $*"
    shown=$((shown + 1))
  else
    echo "$name: ${fault#; }"
    grep '^MISS\|passed' <<< "$output" | tail -n 8
    missed=$((missed + 1))
  fi
}

cd "$root"
if [ ! -f "$placed_def" ]; then
  echo "placed design: no $placed_def"
  missed=$((missed + 1))
elif output=$(python3 "$check" "$placed_def" 2>&1); then
  echo "placed design: $(tail -n 1 <<< "$output")"
else
  echo "placed design: expected to pass"
  grep '^MISS\|passed' <<< "$output" | tail -n 8
  missed=$((missed + 1))
fi

expect_fail "pin plan, dl_tdata[5] and dl_tdata[6] swapped" "$cases/swapped_bits.def" 'dl_tdata\[[56]\]' \
  "pin_order/dl_tdata[5]: 0.192 um north of dl_tdata[4]" "pin_order/dl_tdata[6]: 0.096 um south of dl_tdata[5]"
expect_fail "macros, pins and a chain out of place" "$cases/misplaced.def" "" \
  "north_row_order" "macro_orientation/u_spectra.u_macro" "pin_side/clk" "chain_end/chain0"

echo "$shown of 2 bad inputs fail as they should"
[ "$missed" -eq 0 ]

#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/floorplan
check=$root/scripts/check_floorplan.py
placed_def=${1:-$root/build/pnr/3_place.def}
shown=0
missed=0
tried=0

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
  tried=$((tried + 1))
  output=$(python3 "$check" "$def_file" --chains "${def_file%.def}_scan_chains.json" --level pimc 2>&1)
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
elif output=$(python3 "$check" "$placed_def" --level pimc 2>&1); then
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

# PORT REGISTERS
# The placed design with the output valid's register moved 100 um west, where the placer had put it beside the
# reset synchroniser, must miss the reach of that port alone.
port_case=${PORT_REGISTER_CASE:-$root/build/floorplan_port_register}
rm -rf "$port_case"
mkdir -p "$port_case"
if [ -f "$placed_def" ] && python3 "$cases/port_register_case.py" "$placed_def" \
     "$(dirname "$placed_def")/scan_chains.json" "$port_case/port_register_far.def" \
     'u_cancel.ul_out_tvalid_q$_DFF_PP0_' -100; then
  tried=$((tried + 1))
  output=$(python3 "$check" "$port_case/port_register_far.def" --chains "$port_case/port_register_far_scan_chains.json" \
    --level pimc 2>&1)
  code=$?
  wanted='MISS port_register_reach/ul_out_tvalid: u_cancel.ul_out_tvalid_q$_DFF_PP0_ stands'
  if [ "$code" -ne 0 ] && [[ $output == *"$wanted"* ]] && [ "$(grep -c '^MISS' <<< "$output")" -eq 1 ]; then
    echo "output valid's register 100 um from its pin: fails on ${wanted#MISS }"
    shown=$((shown + 1))
  else
    echo "output valid's register 100 um from its pin: wanted that miss alone"
    grep '^MISS\|passed' <<< "$output" | tail -n 8
    missed=$((missed + 1))
  fi
else
  echo "port register case: not written"
  missed=$((missed + 1))
fi

# SPARE CELLS AND REVISION TIES
# These cases come from one small layout, spares_good, which misses only what a band of rows cannot meet
# (utilization, pins, chain count). A bad case must add the named misses and no other rule than its own.
miss_keys() {
  grep '^MISS ' <<< "$1" | sed 's/^MISS \([^:]*\):.*/\1/' | sort -u
}

generated=${FLOORPLAN_CASES:-$root/build/floorplan_cases}
rm -rf "$generated"
python3 "$cases/generate_spare_cases.py" "$generated"
if ! diff -rq -x 'misplaced*' -x 'swapped_bits*' -x '*.py' -x '*.sh' -x pimc8 "$cases" "$generated" > /dev/null; then
  echo "spare cases: differ from what generate_spare_cases.py writes"
  missed=$((missed + 1))
fi

good_output=$(python3 "$check" "$cases/spares_good.def" --chains "$cases/spares_good_scan_chains.json" --level pimc 2>&1)
good_keys=$(miss_keys "$good_output")
if grep -q '^\(spare\|revision\)' <<< "$good_keys"; then
  echo "spare groups and revision ties: expected to pass"
  grep '^MISS \(spare\|revision\)' <<< "$good_output" | head -n 8
  missed=$((missed + 1))
fi

expect_own_fault() {
  local name=$1
  local case_name=$2
  local own_rules=$3
  shift 3
  local output
  local reason
  local others
  local fault=""
  tried=$((tried + 1))
  output=$(python3 "$check" "$cases/$case_name.def" --chains "$cases/${case_name}_scan_chains.json" --level pimc 2>&1) \
    && fault="the check passed"
  for reason in "$@"; do
    if [[ $output != *"MISS $reason"* ]]; then
      fault="$fault; no miss '$reason'"
    fi
  done
  others=$(comm -13 <(echo "$good_keys") <(miss_keys "$output") | grep -Ev "^($own_rules)$" | tr '\n' ' ')
  if [ -n "$others" ]; then
    fault="$fault; other misses: $others"
  fi
  if [ -z "$fault" ]; then
    echo "$name: fails on $*"
    shown=$((shown + 1))
  else
    echo "$name: ${fault#; }"
    grep '^MISS \(spare\|revision\|chain\)\|passed' <<< "$output" | tail -n 8
    missed=$((missed + 1))
  fi
}

expect_own_fault "spare group with a NAND2 for a NOR2" spare_mix "spare_mix/spare_c1_r1" \
  "spare_mix/spare_c1_r1: nor2_1 NAND2x1_ASAP7_75t_L"
expect_own_fault "spare group missing from a tile with room" spare_missing "spare_count/spare_c1_r0" \
  "spare_count/spare_c1_r0: no group"
expect_own_fault "spare group over its tile's border" spare_outside_tile "spare_tile/spare_c6_r1" \
  "spare_tile/spare_c6_r1"
expect_own_fault "spare group in a macro's pin strip" spare_pin_strip "spare_keep_out/spare_c2_r1" \
  "spare_keep_out/spare_c2_r1: in the pin strip of u_line128"
expect_own_fault "spare flop with its scan enable untied" spare_untied "spare_tie/spare_c3_r1" \
  "spare_tie/spare_c3_r1: 1 of 24 inputs off the tie net, such as spare_c3_r1_flop/SE on no net"
expect_own_fault "spare gate driving a load" spare_loaded "spare_output/spare_c6_r1" \
  "spare_output/spare_c6_r1: spare_c6_r1_nand2_0/Y drives u_logic.load/A"
# Listed in the chain but still tied, the spare flop also breaks the chain's trace.
expect_own_fault "spare flop in a scan chain" spare_in_chain "spare_chain/chain0|chain_trace/chain0" \
  "spare_chain/chain0: spare cells in the chain: ['spare_c0_r1_flop']"
expect_own_fault "spare flop left PLACED" spare_placed "spare_fixed/spare_c5_r1" \
  "spare_fixed/spare_c5_r1: not FIXED: ['spare_c5_r1_flop']"
expect_own_fault "spare tie cell a site away from its group" spare_gap "spare_row/spare_c8_r1" \
  "spare_row/spare_c8_r1: not abutted (spare_c8_r1_flop to spare_c8_r1_tielo)"
expect_own_fault "rows out of reach of every spare group" spare_reach "spare_reach" \
  "spare_reach: 1 of 91 row pieces with sites beyond 25 um of every group, such as (2.19, 24.705) at 31.5 um"
expect_own_fault "revision pair split apart" revision_split "revision_pair/bit0" "revision_pair/bit0"
expect_own_fault "revision tie-high of bit 2 missing" revision_missing "revision_cells/bit2/u_tie_high" \
  "revision_cells/bit2/u_tie_high: no u_revision.g_bit[2].u_tie_high"
expect_own_fault "revision pairs of bits 0 and 1 swapped" revision_order "revision_row" "revision_row"
expect_own_fault "revision bit net on neither cell" revision_neither "revision_net/bit3" \
  "revision_net/bit3: neither cell drives a load"
expect_own_fault "revision bit net on both cells" revision_both "revision_net/bit3" \
  "revision_net/bit3: net version[3] on both cells"
expect_own_fault "revision bit 0 moved to its tie-low cell" revision_value "revision_value" \
  "revision_value: the ties read 6, wanted 7"

echo "$shown of $tried bad inputs fail as they should"
[ "$missed" -eq 0 ]

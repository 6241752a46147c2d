#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../../.." && pwd)
cases=$root/tests/cases/floorplan/pimc8
check=$root/scripts/check_floorplan.py
placed_def=${1:-$root/build/pimc8/pnr/3_place.def}
final_def=${2:-$(dirname "$placed_def")/final.def}
chains=$(dirname "$placed_def")/scan_chains.json
generated=${FLOORPLAN_CASES:-$root/build/pimc8/floorplan_cases}
shown=0
missed=0
tried=0

miss_keys() {
  grep '^MISS ' <<< "$1" | sed 's/^MISS \([^:]*\):.*/\1/' | sort -u
}

# BUILT LAYOUTS
# Each case is a built layout with one fault, so the layout itself must pass, and a case must add the named
# misses and none of another rule than its own.
check_layout() {
  local name=$1
  local def_file=$2
  local output
  if [ ! -f "$def_file" ]; then
    echo "$name: no $def_file"
    missed=$((missed + 1))
  elif output=$(python3 "$check" "$def_file" --chains "$chains" --level pimc8 2>&1); then
    echo "$name: $(tail -n 1 <<< "$output")"
  else
    echo "$name: expected to pass"
    grep '^MISS\|passed' <<< "$output" | tail -n 8
    missed=$((missed + 1))
  fi
}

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
  if [ ! -f "$generated/$case_name.def" ]; then
    echo "$name: no case $case_name.def"
    missed=$((missed + 1))
    return
  fi
  output=$(python3 "$check" "$generated/$case_name.def" --chains "$chains" --level pimc8 2>&1) \
    && fault="the check passed"
  for reason in "$@"; do
    if [[ $output != *"MISS $reason"* ]]; then
      fault="$fault; no miss '$reason'"
    fi
  done
  others=$(miss_keys "$output" | grep -Ev "^($own_rules)$" | tr '\n' ' ')
  if [ -n "$others" ]; then
    fault="$fault; other misses: $others"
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
check_layout "placed design" "$placed_def"
final=()
if [ -f "$final_def" ]; then
  check_layout "final design" "$final_def"
  final=(--final "$final_def")
else
  echo "final design: no $final_def, so the via rule is shown on the placed layout's added vias only"
fi

rm -rf "$generated"
if ! python3 "$cases/generate_cases.py" "$placed_def" "$generated" "${final[@]}" > /dev/null; then
  echo "cases: generate_cases.py failed"
  missed=$((missed + 1))
fi

# CASES
bw1='u_core.g_bw\[1\].u_bw.g_256x128.u_macro'
ws3='u_core.g_ws\[3\].u_ws.g_256x128.u_macro'
expect_own_fault "basis window macro bw1 mirrored like its neighbours" orientation "north_row_pairs/$bw1" \
  "north_row_pairs/u_core.g_bw[1].u_bw.g_256x128.u_macro: orientation FN, wanted N"
# Moved 0.96 um west, the east end macro narrows its channel and puts the east edge's taps in its halo.
expect_own_fault "east end macro ws3 off the core's east edge" off_edge \
  "north_row_edge/$ws3|north_row_channels|row_pieces|keep_out" \
  "north_row_edge/u_core.g_ws[3].u_ws.g_256x128.u_macro: east edge" "north_row_channels"
expect_own_fault "basis window pair bw1 and bw2 opened 0.96 um" open_pair \
  "north_row_backs|north_row_channels|row_pieces|keep_out" \
  "north_row_backs: pairs not back to back: u_core.g_bw[1].u_bw.g_256x128.u_macro and u_core.g_bw[2]"
expect_own_fault "port dl_tready beside the west end macro" port_beside_macro \
  "north_row_ports/west|pin_order/dl_tready" "north_row_ports/west: 1 ports above"
expect_own_fault "weight unit's named cells missing" unit_lost "utilization_start|utilization" \
  "utilization_start:"
expect_own_fault "output valid's register 100 um from its pin" port_register_far "port_register_reach/ul_out_tvalid" \
  "port_register_reach/ul_out_tvalid: u_core.u_cancel.ul_out_tvalid_q\$_DFF_PP0_ stands"
expect_own_fault "spare group missing from a tile with room" spare_missing "spare_count/spare_c0_r1|spare_reach" \
  "spare_count/spare_c0_r1: no group"
expect_own_fault "revision tie-low of bit 1 missing" tie_missing "revision_cells/bit1/u_tie_low" \
  "revision_cells/bit1/u_tie_low: no u_core.u_revision.g_bit[1].u_tie_low"
expect_own_fault "revision bit 0 moved to its tie-low cell" revision_value "revision_value" \
  "revision_value: the ties read 2, wanted 3"
expect_own_fault "M2 guard of the 0.225 um track missing" guard_missing "revision_guard/0.225" \
  "revision_guard/0.225: the M2 track at y"
expect_own_fault "V1 via of bit 0 on a guarded M2 track, added to the placed layout" via_track "revision_via/bit0" \
  "revision_via/bit0: VIA12 at"
if [ ${#final[@]} -gt 0 ]; then
  expect_own_fault "V1 via of bit 0 moved to a guarded M2 track on the final layout" final_via_track \
    "revision_via/bit0" "revision_via/bit0: VIA12 at"
  expect_own_fault "V1 via of bit 0 and its M2 end moved onto its pin's tab on the final layout" final_via_tab \
    "revision_via/bit0" "revision_via/bit0: VIA12 at"
fi

echo "$shown of $tried bad inputs fail as they should"
[ "$missed" -eq 0 ]

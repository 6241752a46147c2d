#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/handoff
checks=$root/scripts/handoff
tool=${HANDOFF_LAYOUT_TOOL:-}
tech_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
shown=0
missed=0

# Runs one check on a bad input and wants it to fail for the named reason, not for any other.
expect_fail() {
  local name=$1
  local reason=$2
  shift 2
  local output
  local code
  output=$("$@" 2>&1)
  code=$?
  if [[ $code -ne 0 && $output == *"$reason"* ]]; then
    echo "$name: fails on '$reason'"
    shown=$((shown + 1))
  else
    echo "$name: expected a failure on '$reason', got exit $code:"
    echo "$output" | tail -n 5
    missed=$((missed + 1))
  fi
}

cd "$root"
if [ -z "$tool" ]; then
  echo "no layout tool given in HANDOFF_LAYOUT_TOOL; run this through make handoff-selftest"
  exit 1
fi

expect_fail "scan description, two flops of chain 3 swapped" "chain3 differs from the netlist at cell 0" \
  python3 "$checks/check_scan.py" "$cases/scan/pimc_scan.def" --netlist "$cases/scan/pimc.v"
expect_fail "abstract, scan_in[3] moved by 0.096 um" "33 pins equal to the DEF's, 1 different" \
  python3 "$checks/check_lef.py" "$cases/lef/pimc.lef" --def "$root/tests/cases/ownchecks/chains/pimc.def" \
  --tech-lef "$tech_lef" --tool "$tool" --log "$work/lef_pins.log"
expect_fail "timing model, an output 23 ps faster than flat timing" "data_out rising_edge against clk: model 357.00, flat 380.00" \
  python3 "$checks/compare_liberty.py" --mode func --corner SS --lib "$cases/liberty/pimc_func_SS.lib" \
  --sdc "$cases/liberty/pimc_func.sdc" --flat "$cases/liberty/flat_SS.txt" --work "$work/liberty"
expect_fail "timing model, scan_en without its setup against tck in shift" "scan_en setup_rising against tck" \
  python3 "$checks/compare_liberty.py" --mode shift --corner SS --lib "$cases/liberty/pimc_shift_SS.lib" \
  --sdc "$cases/liberty/pimc_shift.sdc" --flat "$cases/liberty/flat_shift_SS.txt" --work "$work/liberty"
expect_fail "timing model, scan_en arcs where the mode holds scan_en constant" "scan_en setup_rising against clk: no flat path" \
  python3 "$checks/compare_liberty.py" --mode shift --corner SS --lib "$cases/liberty/pimc_shift_SS.lib" \
  --sdc "$cases/liberty/pimc_shift.sdc" --flat <(grep -v "PATH scan_en" "$cases/liberty/flat_shift_SS.txt") \
  --work "$work/liberty"
# The shift model, complete for its paths to clk, stands in for the capture model.
expect_fail "timing model of another mode" "library pimc_shift_SS, not pimc_capture_SS" \
  python3 "$checks/compare_liberty.py" --mode capture --corner SS --lib "$cases/liberty/pimc_shift_SS.lib" \
  --sdc "$cases/liberty/pimc_shift.sdc" --flat <(grep -v tap_flop "$cases/liberty/flat_shift_SS.txt") \
  --work "$work/liberty"
expect_fail "constraints, a sourced file and a port that does not exist" "3 misses in the hand-off constraints" \
  env HANDOFF_DIR="$work/sdc" RESULTS_DIR="$work/sdc" HANDOFF_SDC_DESIGN="$root/tests/cases/ownchecks/chains/pimc.def" \
  HANDOFF_SDC_FUNC="$cases/sdc/bad.sdc" HANDOFF_SDC_SHIFT="$cases/sdc/good.sdc" HANDOFF_SDC_CAPTURE="$cases/sdc/good.sdc" \
  HANDOFF_SDC_SLACK=none $tool "$root/flow/handoff_sdc_check.tcl"

# The derivative's macros as its final database lists them, against its document with two rows swapped and
# against the listing less one macro.
sed -e 's/u_core\.g_bw\[0\.\.3\]\.u_bw/SWAP/' -e 's/u_core\.g_ws\[0\.\.3\]\.u_ws/u_core.g_bw[0..3].u_bw/' \
  -e 's/SWAP/u_core.g_ws[0..3].u_ws/' "$root/doc/derivative.rst" > "$work/derivative_swapped.rst"
expect_fail "MBIST description, basis window and weight store swapped in the document" \
  "status bit 2 is u_core.g_bw[0].u_bw, the document names u_core.g_ws[0].u_ws" \
  python3 "$checks/mbist.py" --macros "$cases/mbist/pimc8_macros.txt" --top pimc8 --doc "$work/derivative_swapped.rst" \
  --csv "$work/mbist.csv"
grep -v "u_line32" "$cases/mbist/pimc8_macros.txt" > "$work/pimc8_macros_less.txt"
expect_fail "MBIST description, the 32-word line missing from the database" "12 macros in the database take fail bits" \
  python3 "$checks/mbist.py" --macros "$work/pimc8_macros_less.txt" --top pimc8 --doc "$root/doc/derivative.rst" \
  --csv "$work/mbist.csv"
expect_fail "revision ties, bit 3 on both cells of its pair" "bit 3: both cells drive a load" \
  python3 "$checks/revision_ties.py" "$root/tests/cases/floorplan/revision_both.def" --level pimc \
  --csv "$work/revision.csv"

echo "$shown of $((shown + missed)) bad inputs fail as they should"
[ "$missed" -eq 0 ]

#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../../.." && pwd)
cases=$root/tests/cases/handoff/integration
check=$root/scripts/handoff/integration.py
tool=${HANDOFF_LAYOUT_TOOL:-}
six_term=${1:-$root/build/handoff}
eight_term=${2:-$root/build/pimc8/handoff}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
shown=0
missed=0

# Runs the trial on a bad input and wants it to fail for the named reason, not for any other.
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
  echo "no layout tool given in HANDOFF_LAYOUT_TOOL; run this through make handoff-integration-selftest"
  exit 1
fi
if [ ! -f "$eight_term/pimc8.lef" ]; then
  echo "no $eight_term/pimc8.lef to change; build the views first"
  exit 1
fi

trial() {
  python3 "$check" --tool "$tool" --work "$work/$1" --block pimc "$six_term" --block pimc8 "$eight_term" "${@:2}"
}

sed 's/^\(  \(PIN\|END\) \)scan_en$/\1scan_enable/' "$eight_term/pimc8.lef" > "$work/pimc8_renamed.lef"
expect_fail "abstract of pimc8 with scan_en renamed" "pimc8 LEF against the model: scan_en missing" \
  trial renamed --lef pimc8="$work/pimc8_renamed.lef"
expect_fail "netlist of pimc8 that also defines pimc" "module pimc is defined in" \
  trial shared --netlist pimc8="$cases/pimc8_hierarchical.v"

echo "$shown of $((shown + missed)) bad inputs fail as they should"
[ "$missed" -eq 0 ]

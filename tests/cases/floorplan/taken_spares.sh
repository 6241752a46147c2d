#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
check=${1:?usage: taken_spares.sh PATCHED_CHECK FINAL_DEF [LEVEL] [CHANGE_LIST]}
final_def=${2:?usage: taken_spares.sh PATCHED_CHECK FINAL_DEF [LEVEL] [CHANGE_LIST]}
level=${3:-pimc}
changes=${4:-}
chains=$(dirname "$final_def")/scan_chains.json
generated=${FLOORPLAN_CASES:-$root/build/floorplan_taken/$level}
shown=0
missed=0
tried=0

miss_keys() {
  grep '^MISS ' <<< "$1" | sed 's/^MISS \([^:]*\):.*/\1/' | sort -u
}

run_check() {
  python3 "$check" "$1" --chains "$chains" --level "$level" 2>&1
}

# Runs the check on a bad input, which must fail on its own rules alone and on each named miss.
expect_own_fault() {
  local name=$1
  local def_file=$2
  local own_rules=$3
  shift 3
  local output
  local reason
  local others
  local fault=""
  tried=$((tried + 1))
  if [ ! -f "$def_file" ]; then
    echo "$name: no $def_file"
    missed=$((missed + 1))
    return
  fi
  output=$(run_check "$def_file") && fault="the check passed"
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
    echo "$name: fails on $(miss_keys "$output" | paste -sd " ")"
    shown=$((shown + 1))
  else
    echo "$name: ${fault#; }"
    grep '^MISS\|passed\|taken spares' <<< "$output" | tail -n 8
    missed=$((missed + 1))
  fi
}

cd "$root"
listed=$(python3 - "$check" "$level" <<'EOF'
import importlib.util
import sys

spec = importlib.util.spec_from_file_location("check_floorplan", sys.argv[1])
module = importlib.util.module_from_spec(spec)
spec.loader.exec_module(module)
print(len(getattr(module, "TAKEN_SPARES", {}).get(sys.argv[2], {})))
EOF
)
if [ "${listed:-0}" -eq 0 ]; then
  echo "$check lists no taken spares for $level"
  exit 1
fi

rm -rf "$generated"
mkdir -p "$generated"
if ! python3 "$root/tests/cases/floorplan/taken_spares.py" "$final_def" "$generated" --check "$check" --level "$level" \
  ${changes:+--changes "$changes"} > "$generated/cases.txt" 2>&1; then
  echo "cases: not written"
  tail -n 5 "$generated/cases.txt"
  exit 1
fi

# GOOD LAYOUT
if output=$(run_check "$generated/taken.def") && grep -qx "taken spares: $listed" <<< "$output"; then
  echo "good layout: $(grep '^taken spares' <<< "$output"), $(tail -n 1 <<< "$output")"
else
  echo "good layout: expected to pass with $listed taken spares"
  grep '^MISS\|passed\|taken spares' <<< "$output" | tail -n 8
  missed=$((missed + 1))
fi

# BAD LAYOUTS
# The base layout takes no spare, so every listed spare misses, and its ties still read the released revision.
tried=$((tried + 1))
output=$(run_check "$final_def")
code=$?
taken_misses=$(grep -c '^MISS spare_taken/' <<< "$output")
others=$(miss_keys "$output" | grep -Ev '^(spare_taken/.*|revision_value)$' | tr '\n' ' ')
if [ "$code" -ne 0 ] && [ "$taken_misses" -eq "$listed" ] && grep -q '^MISS revision_value' <<< "$output" \
  && [ -z "$others" ]; then
  echo "base layout: fails on $taken_misses taken spares and revision_value"
  shown=$((shown + 1))
else
  echo "base layout: wanted $listed taken spare misses and revision_value alone, found $taken_misses ${others:+and $others}"
  grep '^MISS\|passed\|taken spares' <<< "$output" | tail -n 8
  missed=$((missed + 1))
fi

expect_own_fault "taken spare moved two rows" "$generated/taken_moved.def" "spare_row/.*|spare_tile/.*" \
  "spare_row/"
expect_own_fault "taken input left open" "$generated/taken_open.def" "spare_taken/.*" "spare_taken/"
expect_own_fault "new net without its loads" "$generated/taken_unloaded.def" "spare_taken/.*" "spare_taken/"
expect_own_fault "unused input of a taken spare untied" "$generated/taken_untied.def" "spare_tie/.*" \
  "spare_tie/"
expect_own_fault "untaken spare of a taken group loaded" "$generated/taken_stray_load.def" "spare_output/.*" \
  "spare_output/"

echo "$shown of $tried bad inputs fail as they should"
[ "$missed" -eq 0 ]

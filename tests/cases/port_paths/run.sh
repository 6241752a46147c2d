#!/bin/bash
# The port path floors of a level, held to tables that the port path report wrote earlier (make port-paths). The
# tables *_release_4_0.csv are that report on the layouts of release 4.0 (run 56, whose final DEFs equal those of
# the working build at ba516bd that wrote them), where the six-term west output and east input and pimc8's west
# output are under their floors; pimc_trial_clear.csv is a trial layout's. Each table must give the verdict named
# below.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/port_paths
report=$root/scripts/reports/port_paths.py
level=${1:-pimc}
work=${PORT_PATHS_CASES:-$root/build/port_paths_cases}/$level
shown=0
missed=0
tried=0

# Wants the named exit code, each named line, and as many FAIL lines as named.
expect() {
  local name=$1
  local table=$2
  local code_wanted=$3
  local fails_wanted=$4
  shift 4
  local output
  local code
  local fault=""
  tried=$((tried + 1))
  output=$(python3 "$report" --top "$level" --floors-of "$table" 2>&1)
  code=$?
  [ "$code" -eq "$code_wanted" ] || fault="exit $code, wanted $code_wanted"
  for line in "$@"; do
    [[ $output == *"$line"* ]] || fault="$fault; no line '$line'"
  done
  local fails
  fails=$(grep -c '^PORTPATH FLOOR FAIL' <<< "$output")
  [ "$fails" -eq "$fails_wanted" ] || fault="$fault; $fails FAIL lines, wanted $fails_wanted"
  if [ -z "$fault" ]; then
    echo "$name: $(tail -n 1 <<< "$output")"
    shown=$((shown + 1))
  else
    echo "$name: ${fault#; }"
    grep '^PORTPATH' <<< "$output" | head -n 14
    missed=$((missed + 1))
  fi
}

rm -rf "$work"
mkdir -p "$work"
case $level in
  pimc)
    expect "release 4.0, six-term" "$cases/pimc_release_4_0.csv" 1 4 \
      "PORTPATH FLOOR FAIL func SS west output +351.1 ps, floor +368.6 ps" \
      "PORTPATH FLOOR FAIL func SS east input +57.9 ps, floor +60.0 ps" \
      "PORTPATH FLOOR FAIL capture SS west output +351.1 ps" "PORTPATH FLOOR FAIL capture SS east input +57.9 ps"
    # A trial layout with the port registers at their pins but the clear arc left out of the layout's timing, on
    # the router's parasitics: the clear path took 490.0 ps at SS.
    expect "trial layout, clear path over its budget" "$cases/pimc_trial_clear.csv" 1 1 \
      "PORTPATH FLOOR FAIL func SS rst_n clear -160.7 ps, floor +0.0 ps"
    ;;
  pimc8)
    expect "release 4.0, pimc8" "$cases/pimc8_release_4_0.csv" 1 2 \
      "PORTPATH FLOOR FAIL func SS west output +347.3 ps, floor +347.9 ps" \
      "PORTPATH FLOOR FAIL capture SS west output +347.3 ps"
    ;;
  *)
    echo "no port path cases for level $level"
    exit 1
    ;;
esac

# A table without the func row of the east input has no figure to hold to that floor.
grep -v '^[^,]*,func,SS,east input,setup_slack_ps,' "$cases/${level}_release_4_0.csv" > "$work/no_east_input.csv"
expect "func east input row missing" "$work/no_east_input.csv" 1 "$([ "$level" = pimc ] && echo 4 || echo 3)" \
  "PORTPATH FLOOR FAIL func SS east input: 0 figures, wanted one"

# Each row raised to its floor passes: the floor itself meets it.
python3 - "$cases/${level}_release_4_0.csv" "$work/at_floors.csv" "$level" "$report" <<'PYTHON'
import importlib.util, sys
spec = importlib.util.spec_from_file_location("port_paths", sys.argv[4])
module = importlib.util.module_from_spec(spec)
spec.loader.exec_module(module)
floors = module.read_floors(sys.argv[3])
rows = module.read_csv_rows(sys.argv[1])
with open(sys.argv[2], "w") as out:
    out.write("layout,mode,corner,item,figure,value,from,to\n")
    for row in rows:
        group = row[3]
        if row[1] in module.FLOOR_MODES and row[4] == "setup_slack_ps" and group in floors:
            row[5] = f"{max(float(row[5]), floors[group]):.1f}"
        out.write(",".join(row) + "\n")
PYTHON
expect "every figure at or above its floor" "$work/at_floors.csv" 0 0 "PORTPATH FLOORS PASS 0 under their floors"

echo "$shown of $tried tables give their verdicts"
[ "$missed" -eq 0 ]

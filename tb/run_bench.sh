#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BENCH_DIR:-$root/build/bench}
level=${LEVEL:-pimc}
tests=(
  "+test=workload"
  "+test=lag"
  "+test=reset"
  "+test=stall"
  "+test=config"
  "+test=tap"
  "+test=transfer"
  "+test=stress +seed=1"
  "+test=stress +seed=2"
  "+test=mbist_fault"
  "+test=tap_update"
  "+test=tap_reset"
)
revision=1
if [ $# -gt 0 ]; then
  tests=()
  revision=0
  for name in "$@"; do
    if [ "$name" = revision ]; then
      revision=1
    else
      tests+=("+test=${name/:/ +seed=}")
    fi
  done
fi

mkdir -p "$work"

if [ ! -f "$root/rtl/files.f" ]; then
  echo "rtl/files.f is missing"
  exit 1
fi
mapfile -t rtl < <(grep -v '^\s*$' "$root/rtl/files.f")

# A derivative's design description gives the bench its defines, which pick the top and the term count.
defines=()
if [ "$level" != pimc ]; then
  description=$root/designs/$level.json
  if [ ! -f "$description" ]; then
    echo "designs/$level.json is missing"
    exit 1
  fi
  listed=$(python3 -c '
import json, sys
bench = json.load(open(sys.argv[1]))["bench"]
for name, value in (bench.get("defines") or {}).items():
    print(f"+define+{name}={value}")
' "$description")
  mapfile -t defines <<< "$listed"
  if [ -z "$listed" ]; then
    echo "designs/$level.json gives the bench no defines"
    exit 1
  fi
fi

cd "$root"
sources=(
  tb/pimc_fault_pkg.sv "${rtl[@]}"
  models/fakeram_256x128.sv models/fakeram_256x64.sv
  models/fakeram7_64x256.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv models/fakeregfile_32x46.sv
  tb/cells/icg_model.sv tb/cells/tie_models.sv
)

# BUILD
# One bench top into its own folder, with the design and the files given after the folder.
build() {
  local top=$1
  local folder=$2
  shift 2
  mkdir -p "$folder"
  verilator --binary --timing --timescale 1ns/1ps -j 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module "$top" -Mdir "$folder/obj" -o bench \
    "${defines[@]}" "${sources[@]}" "$@" > "$folder/build.log" 2>&1 || { grep -m 20 '%Error' "$folder/build.log"; exit 1; }
}

# RUNS
failed=0
total=0
count=0

run() {
  local name=$1
  local binary=$2
  local log=$3
  local started
  local seconds
  local last
  shift 3
  started=$(date +%s.%N)
  "$binary" +verilator+seed+1 "$@" +period_ns=0.941 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $started" | bc)
  total=$(echo "$total + $seconds" | bc)
  count=$((count + 1))
  last=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -n 1)
  printf '%-24s %-40s %6.1f s\n' "$name" "$last" "$seconds"
  if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    failed=$((failed + 1))
  fi
}

if [ ${#tests[@]} -gt 0 ]; then
  build pimc_tb "$work" model/pimc_model_pkg.sv tb/pimc_tb.sv
  for plusargs in "${tests[@]}"; do
    read -r -a arguments <<< "$plusargs"
    name=$(echo "$plusargs" | sed -e 's/+//g' -e 's/ /,/g')
    run "$name" "$work/obj/bench" "$work/$name.log" "${arguments[@]}"
  done
fi

# The revision bench binds into the design, so it is a top of its own.
if [ "$revision" -eq 1 ]; then
  build pimc_revision_tb "$work/revision" tb/pimc_revision_tb.sv
  run revision "$work/revision/obj/bench" "$work/revision.log"
fi

printf 'total %.1f s, %d of %d runs failed\n' "$total" "$failed" "$count"
[ "$failed" -eq 0 ]

#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BENCH_DIR:-$root/build/bench}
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
if [ $# -gt 0 ]; then
  tests=()
  for name in "$@"; do
    tests+=("+test=${name/:/ +seed=}")
  done
fi

mkdir -p "$work"

if [ ! -f "$root/rtl/files.f" ]; then
  echo "rtl/files.f is missing"
  exit 1
fi
mapfile -t rtl < <(grep -v '^\s*$' "$root/rtl/files.f")

cd "$root"
verilator --binary --timing --timescale 1ns/1ps -j 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
  --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module pimc_tb -Mdir "$work/obj" -o bench \
  tb/pimc_fault_pkg.sv "${rtl[@]}" \
  models/fakeram_256x128.sv models/fakeram_256x64.sv \
  models/fakeram7_64x256.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv models/fakeregfile_32x46.sv \
  tb/cells/icg_model.sv tb/cells/tie_models.sv \
  model/pimc_model_pkg.sv \
  tb/pimc_tb.sv > "$work/build.log" 2>&1 || { grep -m 20 '%Error' "$work/build.log"; exit 1; }

failed=0
total=0
for plusargs in "${tests[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/+//g' -e 's/ /,/g')
  log="$work/$name.log"
  read -r -a arguments <<< "$plusargs"
  started=$(date +%s.%N)
  "$work/obj/bench" +verilator+seed+1 "${arguments[@]}" +period_ns=0.941 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $started" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -n 1)
  printf '%-24s %-40s %6.1f s\n' "$name" "$last" "$seconds"
  if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    failed=$((failed + 1))
  fi
done
printf 'total %.1f s, %d of %d runs failed\n' "$total" "$failed" "${#tests[@]}"
[ "$failed" -eq 0 ]

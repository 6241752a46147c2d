#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/seq/unit}
jobs=${JOBS:-2}
mkdir -p "$build/kit"

# The kit's single-port RAM models OR a write into the old word; the block needs a plain write.
for macro in fakeram_256x128 fakeram_256x64; do
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$build/kit/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$build/kit/$macro.v"
done

mapfile -t rtl < <(grep -v '^\s*$' "$root/rtl/files.f" | sed "s|^|$root/|")

build_bench() {
  local terms=$1
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique \
    --top-module seq_tb -GNUM_TERMS="$terms" --Mdir "$build/terms$terms" -o seq_tb \
    "$root/tb/pimc_fault_pkg.sv" "$root/tb/cells/icg_model.sv" "$root/tb/cells/tie_models.sv" \
    "$root"/models/*.sv "$build/kit/fakeram_256x128.v" "$build/kit/fakeram_256x64.v" \
    "$root/model/pimc_model_pkg.sv" "${rtl[@]}" "$root/tests/unit/seq/seq_tb.sv" > "$build/build$terms.log" 2>&1 \
    || { tail -30 "$build/build$terms.log"; exit 1; }
}

passed=0
failed=0
run_case() {
  local terms=$1
  shift
  local name="terms${terms}_$(echo "$*" | tr ' +=' '_  ' | tr -s ' ' '_')"
  local log="$build/run_$name.log"
  "$build/terms$terms/seq_tb" +verilator+rand+reset+2 "$@" > "$log" 2>&1 || true
  if grep -qx "BENCH PASS" "$log"; then
    passed=$((passed + 1))
    echo "pass terms=$terms $* ($(grep -h '^FIGURE\|^slots' "$log" | tr '\n' ' '))"
  else
    failed=$((failed + 1))
    echo "FAIL terms=$terms $* (see $log)"
    grep -m 5 '^ERROR' "$log" || tail -5 "$log"
  fi
}

for terms in ${TERMS:-4 6 8}; do
  build_bench "$terms"
done

for terms in ${TERMS:-4 6 8}; do
  run_case "$terms" +seed=1
  run_case "$terms" +seed=2 +ul_jitter=3 +dl_lead=30
done
run_case 6 +seed=3 +ul_jitter=9 +blocks=10
run_case 6 +seed=4 +dl_lead=-38 +blocks=10
run_case 6 +seed=5 +dl_lead=-40 +ul_jitter=12 +blocks=12
run_case 6 +seed=6 +dl_lead=-60 +blocks=10

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

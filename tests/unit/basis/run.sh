#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/basis/unit}
jobs=${JOBS:-2}
sources=(
  "$root/tb/cells/icg_model.sv"
  "$root/rtl/pimc_tables_pkg.sv"
  "$root/rtl/pimc_clock_gate.sv"
  "$root/rtl/pimc_basis_multiplier.sv"
  "$root/rtl/pimc_basis.sv"
  "$root/rtl/pimc_dl_port.sv"
  "$root/rtl/pimc_config.sv"
  "$root/tests/unit/basis/basis_tb.sv"
)

build_bench() {
  local terms=$1
  verilator --binary --timing --timescale 1ps/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module basis_tb -GNUM_TERMS="$terms" --Mdir "$build/terms$terms" -o basis_tb \
    "${sources[@]}" > "$build/build$terms.log" 2>&1
}

run_bench() {
  local terms=$1
  shift
  local name="$*"
  local log="$build/run_terms${terms}_${name// /_}.log"
  "$build/terms$terms/basis_tb" "$@" > "$log" 2>&1 || true
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|^ERROR\|^%Error" "$log"; then
    echo pass
  else
    echo fail
  fi
}

mkdir -p "$build"
for terms in 4 6 8; do
  build_bench "$terms"
done

passed=0
failed=0
check() {
  local want=$1
  shift
  local got
  got=$(run_bench "$@")
  if [[ $got == "$want" ]]; then
    passed=$((passed + 1))
    echo "ok   terms=$1 ${*:2} ($got as expected)"
  else
    failed=$((failed + 1))
    echo "MISS terms=$1 ${*:2} ($got, expected $want)"
  fi
}

check pass 6 +seed=1
check pass 6 +seed=2 +blocks=24 +reset_block=3
check pass 4 +seed=3
check pass 8 +seed=4

# The reference without saturation in conj must be caught by the full-scale samples.
check fail 6 +seed=1 +wrong_reference

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/engine/unit}
mkdir -p "$work"

cd "$root"
verilator --binary --timing -j 2 -Wall -Wno-fatal --assert --unroll-count 4 \
  --top-module pimc_fft_tb -Mdir "$work/obj" -o pimc_fft_tb \
  rtl/pimc_tables_pkg.sv rtl/pimc_fft_butterfly.sv rtl/pimc_fft_register_stage.sv rtl/pimc_fft_memory_stage.sv \
  rtl/pimc_fft_twiddle.sv rtl/pimc_fft.sv \
  tests/unit/fft/fft_line.sv tests/unit/fft/pimc_fft_tb.sv > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

"$work/obj/pimc_fft_tb" +verilator+seed+"${1:-1}" | tee "$work/run.log"
# The simulator prints its own report after $finish, so the verdict is the last BENCH line.
grep '^BENCH ' "$work/run.log" | tail -n 1 | grep -q '^BENCH PASS$'

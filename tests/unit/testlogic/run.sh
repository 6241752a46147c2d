#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/testlogic/unit
mkdir -p "$work/kit"

# The kit's single-port RAM models OR a write into the old word. The March test needs a plain write, so
# a corrected copy is made here for each run.
for macro in fakeram_256x128 fakeram_256x64; do
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$work/kit/$macro.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$work/kit/$macro.v"; then
    echo "correction of $macro failed"
    exit 1
  fi
done

cd "$root"
verilator --binary --timing -j 2 --x-assign unique --x-initial unique -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module testlogic_tb -Mdir "$work/obj" -o testlogic_tb \
  tb/pimc_fault_pkg.sv tb/cells/icg_model.sv \
  models/fakeram7_64x256.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv models/fakeregfile_32x46.sv \
  "$work/kit/fakeram_256x128.v" "$work/kit/fakeram_256x64.v" \
  rtl/pimc_clock_gate.sv rtl/pimc_sync.sv rtl/pimc_reset_sync.sv rtl/pimc_sram_sp.sv rtl/pimc_sram_tp.sv \
  rtl/pimc_mbist.sv rtl/pimc_tap.sv \
  tests/unit/testlogic/testlogic_tb.sv > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

# Registers and memories start from random values, with a new draw for each seed.
status=0
total_passed=0
total_failed=0
for seed in 1 2 3; do
  "$work/obj/testlogic_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$work/run_$seed.log" 2>&1 || true
  grep -E '^(FAIL|FIGURE)|passed, ' "$work/run_$seed.log" | sed "s/^/seed $seed: /"
  counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run_$seed.log" | tail -n 1)
  total_passed=$((total_passed + $(echo "${counts:-0 passed}" | awk '{print $1}')))
  total_failed=$((total_failed + $(echo "${counts:-0 passed, 1 failed}" | awk '{print $3}')))
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$work/run_$seed.log" | tail -n 1)" != "BENCH PASS" ]; then
    status=1
  fi
done
echo "$total_passed passed, $total_failed failed"
exit $status

#!/usr/bin/env bash
# Register port and crossing unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/cdc}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}

# Releases 1.4 and 1.5 may acknowledge an answer that has arrived on the first clk_cfg edge
# after a core reset, and REPAIRED_CORE_RESET=1 lets the check allow that
options=()
if [ "${REPAIRED_CORE_RESET:-0}" = "1" ]; then
  options=(+repaired_core_reset)
fi

# The kit's clock-gate model does not build in Verilator, so a behavioural one is named here
gate_model=${SLGCP_MODEL:-$root/tests/unit/models/sg13g2_slgcp_1.sv}
if [ ! -f "$gate_model" ]; then
  echo "cdc: no model of sg13g2_slgcp_1 at $gate_model (set SLGCP_MODEL)"
  echo "FAIL cdc: missing clock-gate model"
  exit 1
fi
mkdir -p "$out"

# Build the testbench
echo "cdc: building in $out"
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module cdc_tb --Mdir "$out/obj" \
    "$gate_model" "$rtl/rcor_clock_gate.sv" "$rtl/rcor_sync.sv" "$rtl/rcor_reset_sync.sv" \
    "$rtl/rcor_regs.sv" "$rtl/rcor_cdc.sv" "$root/tests/unit/cdc/cdc_tb.sv" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "FAIL cdc: build"
  exit 1
fi

# Run each seed; each gives its own clock phase
failed=0
for seed in $seeds; do
  echo "cdc: seed $seed"
  "$out/obj/Vcdc_tb" +verilator+seed+$seed "${options[@]}" > "$out/seed_$seed.log" 2>&1
  status=$?
  grep -E '^(cdc:|ERROR)' "$out/seed_$seed.log" | sed 's/^/  /'
  verdict=$(grep -E '^(PASS|FAIL) ' "$out/seed_$seed.log" | tail -n 1)
  echo "  ${verdict:-no verdict}"
  if [ "$status" -ne 0 ] || [ "${verdict%% *}" != "PASS" ]; then
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL cdc: $failed of $(echo $seeds | wc -w) seeds failed"
  exit 1
fi
echo "PASS cdc: $(echo $seeds | wc -w) seeds"

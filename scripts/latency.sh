#!/usr/bin/env bash
# Read-address-to-bank-write latency of the passes
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BUILD_DIR:-$root/build/latency}
limit=${1:-12}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$out/obj"
mkdir -p "$out"

# Build the probe on the RTL that the design description lists
design=${DESIGN_JSON:-$root/design.json}
files=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$design'))['files']))")
echo "latency: building in $out from the RTL of $design"
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -DFUNCTIONAL --top-module latency_tb --Mdir "$out/obj" \
    "$root/tests/unit/models/sg13g2_slgcp_1.sv" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" $files "$root/tests/latency/latency_tb.sv" \
    > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "FAIL latency: build"
  exit 1
fi

# Run it with the limit
echo "latency: running, limit $limit cycles"
"$out/obj/Vlatency_tb" +limit=$limit | tee "$out/run.log"
verdict=$(grep -E '^(PASS|FAIL) latency' "$out/run.log" | tail -n 1)
if [ "${verdict%% *}" != "PASS" ]; then
  echo "latency: FAIL"
  exit 1
fi
echo "latency: PASS"

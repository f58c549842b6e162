#!/usr/bin/env bash
# Reset capture unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/reset_capture
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/reset_capture}
period=${CORE_PERIOD:-7.518}
phases=${PHASES:-"2.345 13.579"}
gate_model=${SLGCP_MODEL:-$root/tests/unit/models/sg13g2_slgcp_1.sv}
timing=()
if [ "${RELEASED_TIMING:-0}" = "1" ]; then
  timing=(+released_timing)
fi

# Check the tools and the sources
for tool in yosys iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL reset_capture: $tool not found"
    exit 1
  fi
done
sources=("$gate_model" "$rtl/rcor_clock_gate.sv" "$rtl/rcor_sync.sv" "$rtl/rcor_reset_sync.sv"
         "$rtl/rcor_regs.sv" "$rtl/rcor_cdc.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "reset_capture: missing $file (set RTL_DIR or SLGCP_MODEL)"
    echo "FAIL reset_capture: missing source"
    exit 1
  fi
done
mkdir -p "$out"
rm -f "$out"/state_access.svh "$out"/capture.il "$out"/capture_tb.vvp "$out"/run_*.log "$out"/mixed_*.txt "$out"/status_*
echo "reset_capture: sources from $rtl, clk_core period $period ns"

# List every flop and latch of the register file and crossing, with its clock
echo "reset_capture: listing capture points in $out"
if ! yosys -q -l "$out/yosys.log" -p "read_verilog -sv ${sources[*]} $here/capture_rtl.sv; hierarchy -check -top capture_rtl; proc; flatten; write_rtlil $out/capture.il" > /dev/null 2>&1; then
  tail -n 20 "$out/yosys.log"
  echo "FAIL reset_capture: yosys"
  exit 1
fi
if ! python3 "$here/state_list.py" "$out/capture.il" "$out/state_access.svh" | sed 's/^/  /'; then
  echo "FAIL reset_capture: capture point list"
  exit 1
fi
if [ ! -s "$out/state_access.svh" ]; then
  echo "FAIL reset_capture: no capture point list"
  exit 1
fi

# Build the testbench
echo "reset_capture: building"
if ! iverilog -g2012 -o "$out/capture_tb.vvp" -s capture_tb -I "$out" "${sources[@]}" \
    "$here/capture_pkg.sv" "$here/capture_rtl.sv" "$here/capture_copy.sv" "$here/capture_tb.sv" > "$out/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/build.log" | tail -n 20
  echo "FAIL reset_capture: build"
  exit 1
fi

# Run each reset at each clock phase, with the access under test flipping the toggles to 1
# and to 0, each in its own simulation, side by side
slices=()
for reset in core register; do
  for phase in $phases; do
    for toggle in 1 0; do
      slice=${reset}_${phase}_$toggle
      slices+=("$slice")
      echo "reset_capture: starting $reset reset at clk_core phase $phase ns, toggles to $toggle"
      (
        vvp -n "$out/capture_tb.vvp" "+reset=$reset" "+phase=$phase" "+toggle=$toggle" "+core_period=$period" \
          "+mixed_file=$out/mixed_$slice.txt" "${timing[@]}" 2>&1 \
          | tee "$out/run_$slice.log" | grep --line-buffered -E '^(reset_capture:|ERROR)' | sed -u 's/^/  /'
        echo "${PIPESTATUS[0]}" > "$out/status_$slice"
      ) &
    done
  done
done
wait

# Collect the verdicts
failed=0
empty=0
for slice in "${slices[@]}"; do
  status=$(cat "$out/status_$slice" 2>/dev/null || echo missing)
  verdict=$(grep -E '^(PASS|FAIL) reset_capture' "$out/run_$slice.log" 2>/dev/null | tail -n 1)
  echo "${verdict:-FAIL reset_capture: $slice ended without a verdict (status $status)}"
  if [ "$status" != "0" ] || [ "${verdict%% *}" != "PASS" ]; then
    failed=$((failed + 1))
  fi
done

# Count the distinct mixed states of each reset over all phases
for reset in core register; do
  distinct=$(cat "$out"/mixed_${reset}_*.txt 2>/dev/null | sort -u | grep -c .)
  echo "reset_capture: $reset reset, $distinct distinct mixed states over all phases"
  if [ "$distinct" -eq 0 ]; then
    empty=$((empty + 1))
  fi
done

if [ "$failed" -ne 0 ] || [ "$empty" -ne 0 ]; then
  echo "FAIL reset_capture: $failed of ${#slices[@]} simulations failed, $empty resets without a mixed state"
  exit 1
fi
echo "PASS reset_capture: ${#slices[@]} simulations"

#!/usr/bin/env bash
# Unit tests of rcor_peak and rcor_result
set -uo pipefail
cd "$(dirname "$0")/../../.."
rtl=${RTL_DIR:-rtl}
out=${BUILD_DIR:-build/peak}
# 1 where rcor_result has the CLEAR rule of releases 1.1 and 1.2
clear_rule=${RESULT_CLEAR_RULE:-0}
mkdir -p "$out"
echo "run: benches on $rtl, built in $out"
failures=0

# Build one bench: name, top, then sources
build() {
  local name=$1 top=$2
  shift 2
  local rule=()
  if [ "$top" = result_tb ]; then
    rule=(-GCLEAR_KEEPS_EVENTS=$clear_rule)
  fi
  rm -rf "$out/$name"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD --top-module "$top" "${rule[@]}" \
      -Mdir "$out/$name" -o "$top" "$@" > "$out/$name.build.log" 2>&1; then
    echo "run: $name does not build, see $out/$name.build.log"
    return 1
  fi
}

# Run one bench and read its verdict from the last line it printed
verdict() {
  local binary=$1 log=$2
  shift 2
  timeout 120 "$binary" "$@" +verilator+quiet > "$log" 2>&1
  local rc=$?
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $rc -eq 0 ] && [ "$last" = "PASS" ]; then
    echo PASS
  else
    echo "FAIL (exit $rc, last line: $last)"
  fi
}

# Run the benches on the design
build peak_sim peak_tb "$rtl/rcor_peak.sv" tests/unit/peak/peak_tb.sv || failures=$((failures + 1))
build result_sim result_tb "$rtl/rcor_result.sv" tests/unit/peak/result_tb.sv || failures=$((failures + 1))
for seed in 1 2 3; do
  if ! python3 tests/unit/peak/model_vectors.py "$out/model_vectors$seed.hex" $seed | sed 's/^/run: /'; then
    echo "run: model vectors for seed $seed not generated"
    failures=$((failures + 1))
    continue
  fi
  result=$(verdict "$out/peak_sim/peak_tb" "$out/peak_seed$seed.log" +seed=$seed +vectors="$out/model_vectors$seed.hex")
  echo "run: peak_tb seed $seed: $result"
  grep -h 'model cases compared\|cycles after start' "$out/peak_seed$seed.log" | sed 's/^/run:   /'
  if ! grep -q '^peak_tb: [1-9][0-9]* model cases compared' "$out/peak_seed$seed.log"; then
    echo "run: peak_tb seed $seed compared no model cases"
    failures=$((failures + 1))
  fi
  [ "$result" = PASS ] || failures=$((failures + 1))
done
for seed in 1 2; do
  result=$(verdict "$out/result_sim/result_tb" "$out/result_seed$seed.log" +seed=$seed)
  echo "run: result_tb seed $seed: $result"
  [ "$result" = PASS ] || failures=$((failures + 1))
done

# Run both benches on the Yosys reading of the RTL, mapped to generic gates
for unit in peak result; do
  if ! yosys -q -l "$out/${unit}_generic.log" -p "read_slang $rtl/rcor_$unit.sv --top rcor_$unit; synth -top rcor_$unit -flatten; write_verilog -noattr $out/rcor_${unit}_generic.v" > /dev/null 2>&1; then
    echo "run: Yosys fails on $rtl/rcor_$unit.sv, see $out/${unit}_generic.log"
    failures=$((failures + 1))
    continue
  fi
  if ! build ${unit}_generic_sim ${unit}_tb "$out/rcor_${unit}_generic.v" tests/unit/peak/${unit}_tb.sv; then
    failures=$((failures + 1))
    continue
  fi
  result=$(verdict "$out/${unit}_generic_sim/${unit}_tb" "$out/${unit}_generic_seed1.log" +seed=1)
  echo "run: ${unit}_tb on the generic netlist: $result"
  [ "$result" = PASS ] || failures=$((failures + 1))
done

# Show that the benches fail on broken designs: each mutant must fail
mutant() {
  local name=$1 file=$2 bench=$3 from=$4 to=$5
  local dir="$out/mutants/$name"
  mkdir -p "$dir"
  FROM="$from" TO="$to" perl -0pe 's/\Q$ENV{FROM}\E/$ENV{TO}/g' "$rtl/$file" > "$dir/$file"
  if cmp -s "$rtl/$file" "$dir/$file"; then
    echo "run: mutant $name: pattern not found in $rtl/$file"
    failures=$((failures + 1))
    return
  fi
  if ! build "mutants/$name/sim" "$bench" "$dir/$file" "tests/unit/peak/$bench.sv"; then
    failures=$((failures + 1))
    return
  fi
  local result
  result=$(verdict "$out/mutants/$name/sim/$bench" "$dir/run.log" +seed=1)
  if [ "$result" = PASS ]; then
    echo "run: mutant $name: not caught by $bench"
    failures=$((failures + 1))
  else
    echo "run: mutant $name: caught by $bench"
  fi
}

mutant tie_in_pair rcor_peak.sv peak_tb 'power_q[1] > power_q[0]' 'power_q[1] >= power_q[0]'
mutant tie_with_best rcor_peak.sv peak_tb 'power_q[0] > best_power_q' 'power_q[0] >= best_power_q'
mutant first_group_unmasked rcor_peak.sv peak_tb "window_mask = 4'b1111 << first_offset_q;" "window_mask = 4'b1111;"
mutant last_group_unmasked rcor_peak.sv peak_tb "window_mask = ~(4'b1111 << first_offset_q);" "window_mask = 4'b1111;"
mutant window_segment rcor_peak.sv peak_tb "centre_in[9:6] - 4'd2" "centre_in[9:6] - 4'd1"
mutant capture_early rcor_peak.sv peak_tb "if (pending_valid_q[2]) begin
      capture_data_q" "if (pending_valid_q[1]) begin
      capture_data_q"
mutant reads_done_early rcor_peak.sv peak_tb 'reads_done_q <= pending_valid_q[2] && pending_index_q[2]' 'reads_done_q <= pending_valid_q[1] && pending_index_q[1]'
mutant neighbour_below rcor_peak.sv peak_tb "{best_address_q[9:6] - 4'd1, best_address_q[5:0]}" "{best_address_q[9:6] - 4'd2, best_address_q[5:0]}"
mutant zero_curvature rcor_peak.sv peak_tb "curvature_q[32:0] != 33'd0" "1'b1"
mutant clamp_value rcor_peak.sv peak_tb "quotient_q[7] ? 9'd128" "quotient_q[7] ? 9'd127"
mutant fraction_sign rcor_peak.sv peak_tb 'fraction_negative_q ? -magnitude : magnitude' 'fraction_negative_q ? magnitude : -magnitude'
mutant sent_without_ready rcor_result.sv result_tb 'end else if (res_ready) begin' 'end else begin'
mutant saturation_wraps rcor_result.sv result_tb 'saturation_sum[15:0] | {16{saturation_sum[16]}}' 'saturation_sum[15:0]'
mutant frames_wrap rcor_result.sv result_tb 'frame_sum[15:0] | {16{frame_sum[16]}}' 'frame_sum[15:0]'
mutant event_beats_clear rcor_result.sv result_tb 'end else if (clear) begin' 'end else if (1'"'"'b0) begin'
mutant pairs_not_counted rcor_result.sv result_tb "pair_count_q <= pair_count_q + 16'd1;" "pair_count_q <= pair_count_q;"

if [ $failures -eq 0 ]; then
  echo "PASS"
else
  echo "run: $failures failures"
  echo "FAIL"
  exit 1
fi

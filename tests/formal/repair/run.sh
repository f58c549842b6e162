#!/usr/bin/env bash
# Proofs of release 1.5's survivors 15 and 110
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/formal/repair
rtl=${RTL_DIR:-$root/build/lp_repair/src/rtl}
jobs=${JOBS:-2}
limit=${PROOF_SECONDS:-600}

# --fault runs the same miters on forms that the ports can see, each of which must end with a
# counterexample, so the run must fail
fault=0
case "${1:-}" in
  "") ;;
  --fault) fault=1 ;;
  *)
    echo "usage: $0 [--fault]"
    exit 2
    ;;
esac
if [ "$fault" -eq 1 ]; then
  out=${BUILD_DIR:-$root/build/formal-repair-fault}
else
  out=${BUILD_DIR:-$root/build/formal-repair}
fi

# Release 1.5's RTL: the repaired crossing and the gated lanes
for file in rcor.sv rcor_cdc.sv rcor_regs.sv rcor_reset_sync.sv rcor_sync.sv rcor_clock_gate.sv rcor_lane.sv \
    rcor_sequencer.sv rcor_crossbar.sv; do
  if [ ! -f "$rtl/$file" ]; then
    echo "FAIL formal-repair: no $file in $rtl (make lp-repair-sources makes it)"
    exit 1
  fi
done
if ! grep -q cfg_alive_q "$rtl/rcor_cdc.sv" || ! grep -q rcor_clock_gate "$rtl/rcor_lane.sv"; then
  echo "FAIL formal-repair: $rtl is not release 1.5's RTL (no cfg_alive_q in the crossing or no gates in the lane)"
  exit 1
fi

for tool in sby eqy yosys yosys-smtbmc yosys-abc z3 python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL formal-repair: $tool not found"
    exit 1
  fi
done

# Lay out the RTL, the mutant copies and the setups. The crossbar proof and the first-step
# monitor are the project's own, copied as they are. Each fault form has a folder of its own.
layout() {
  local folder=$1 form=$2
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$rtl"/*.sv "$folder/"
  cp "$root/tests/unit/models/sg13g2_slgcp_1.sv" "$root/tests/formal/lp/lp_first_step.v" \
    "$root/tests/formal/gate_box.v" "$root/tests/formal/crossbar_wrapper.sv" "$folder/"
  sed 's/@RELEASE_DEFINES@//g' "$root/tests/formal/crossbar.eqy" > "$folder/crossbar.eqy"
  cp "$here"/*.sv "$here"/*.v "$here"/*.sby "$folder/"
  if ! python3 "$here/mutants.py" m110 --rtl "$rtl" --out "$folder" \
      || { [ "$form" != m110 ] && ! python3 "$here/mutants.py" "$form" --rtl "$rtl" --out "$folder"; }; then
    echo "FAIL formal-repair: the $form copies could not be made"
    exit 1
  fi
}
rm -rf "$out"/src*
layout "$out/src" m110
if [ "$fault" -eq 1 ]; then
  layout "$out/src_stage2" stage2
  layout "$out/src_lane_enable" lane_enable
fi

# Proofs, each a name, a folder and a command run there. A fault run takes the register port
# miter with stage2_q without reset as well (stage2), the lane checks with a sequencer that opens
# lane 1's gate from stage 4 only (lane_enable, with lane_enable_outputs a bounded check from
# reset of the outputs alone), and mutant 110 itself with clk_cfg free to run
# more than three times as fast as clk_core (cfg_alive_any_ratio).
declare -a names folders commands
add() {
  names+=("$1")
  folders+=("$2")
  commands+=("$3")
}
if [ "$fault" -eq 1 ]; then
  add stage2_latch src_stage2 "sby -f -d $out/stage2_latch cfg_alive.sby latch"
  add stage2_gates src_stage2 "sby -f -d $out/stage2_gates cfg_alive.sby gates"
  add cfg_alive_any_ratio src "sby -f -d $out/cfg_alive_any_ratio cfg_alive.sby any_ratio"
  lane=src_lane_enable
  prefix=lane_enable
else
  add cfg_alive_latch src "sby -f -d $out/cfg_alive_latch cfg_alive.sby latch"
  add cfg_alive_gates src "sby -f -d $out/cfg_alive_gates cfg_alive.sby gates"
  add cfg_alive_held src "sby -f -d $out/cfg_alive_held cfg_alive.sby held"
  add crossbar_write src "eqy -j 1 -f -d $out/crossbar_write crossbar.eqy"
  add lane_writes src "sby -f -d $out/lane_writes lane_gate.sby writes"
  lane=src
  prefix=lane_gate
fi
add ${prefix}_base $lane "sby -f -d $out/${prefix}_base lane_gate.sby base"
for group in valid input butterfly nibble half product add outputs; do
  add "${prefix}_step_$group" $lane "sby -f -d $out/${prefix}_step_$group lane_gate.sby step_$group"
done
if [ "$fault" -eq 1 ]; then
  add lane_enable_outputs $lane "sby -f -d $out/lane_enable_outputs lane_gate.sby outputs"
fi

# Run a proof and leave its verdict in a file: the engine's result, the failed assertions and
# the step of the counterexample
run_proof() {
  local name=$1 folder=$2 command=$3 log=$out/$1.log start status result failed step
  rm -rf "${out:?}/$name" "$out/$name.verdict"
  start=$(date +%s)
  (cd "$out/$folder" && timeout "$limit" bash -c "$command") > "$log" 2>&1
  status=$?
  failed=""
  step=""
  if [ "$status" -eq 124 ]; then
    result="UNDECIDED (stopped after $limit s)"
  elif grep -q "DONE (PASS, rc=0)" "$log" && [ "$status" -eq 0 ]; then
    result=PASS
  elif grep -q "DONE (FAIL" "$log"; then
    failed=$(grep 'summary:   failed assertion' "$log" | sed -e 's/^.*failed assertion //' -e 's/ at .*$//' \
      -e 's/^[a-z_]*\.//' | sort -u | tr '\n' ' ')
    step=$(grep -o 'failed assertion .* step [0-9]*' "$log" | head -n 1 | sed 's/^.* step //')
    if find "$out/$name" -name 'trace*.vcd' | grep -q .; then
      result=COUNTEREXAMPLE
    else
      result="ERROR (failed without a trace, see $log)"
    fi
  elif grep -q "DONE (UNKNOWN" "$log"; then
    result="UNDECIDED (see $log)"
  else
    result="ERROR (exit $status, see $log)"
  fi
  echo "$result|$failed|$step|$(( $(date +%s) - start ))" > "$out/$name.verdict"
}

echo "formal-repair: release 1.5 from $rtl$([ "$fault" -eq 1 ] && echo ', fault forms')"
echo "formal-repair: ${#names[@]} proofs in $out, $jobs at a time, $limit s each at most"
started=$(date +%s)
for index in "${!names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "formal-repair: start ${names[$index]}"
  run_proof "${names[$index]}" "${folders[$index]}" "${commands[$index]}" &
done
wait

bad=0
for name in "${names[@]}"; do
  if [ -f "$out/$name.verdict" ]; then
    IFS='|' read -r result failed step seconds < "$out/$name.verdict"
  else
    result="ERROR (no verdict)"
    failed=""
    step=""
    seconds=0
  fi
  case "$result" in
    PASS)
      printf 'formal-repair: %-26s PASS, %s s\n' "$name" "$seconds"
      ;;
    COUNTEREXAMPLE)
      printf 'formal-repair: %-26s FAIL, counterexample at step %s (%s), %s s\n' "$name" "$step" "${failed% }" "$seconds"
      bad=$((bad + 1))
      ;;
    *)
      printf 'formal-repair: %-26s FAIL, %s, %s s\n' "$name" "$result" "$seconds"
      bad=$((bad + 1))
      ;;
  esac
done

echo "formal-repair: $(( $(date +%s) - started )) s in all"
if [ "$bad" -ne 0 ]; then
  echo "FAIL formal-repair: $bad of ${#names[@]} proofs did not pass"
  exit 1
fi
echo "PASS formal-repair: ${#names[@]} proofs of release 1.5's survivors 15 and 110"

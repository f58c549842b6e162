#!/usr/bin/env bash
# Equivalence proofs of the surviving mutants
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
jobs=${JOBS:-2}
limit=${PROOF_SECONDS:-600}

usage() {
  echo "usage: $0 [--release 1.0|1.1|1.2|1.4|1.5] [--fault]"
  exit 2
}

fault=0
release=1.0
while [ $# -ne 0 ]; do
  case "$1" in
    --fault) fault=1 ;;
    --release) [ $# -ge 2 ] || usage; release=$2; shift ;;
    *) usage ;;
  esac
  shift
done

# Each release's RTL and the facts of its structure that the miters name. The lane outputs are
# taken at the sequencer's valid stage LANE_OUTPUT, LANE_DEPTH edges after the lane input (stage 3),
# and a pass that writes waits DRAIN steps after its last read. Release 1.1 removed the sequencer's
# clear_q, and release 1.2 the peak tracker's capture_pick_q and put one more stage in the lanes.
# Releases 1.4 and 1.5 register each side's received reset once more in the crossing (ALIVE_Q),
# and release 1.5, like release 1.3, puts the lanes, the sequencer and the crossing behind clock
# gates of their own (UNIT_GATES). A wrong figure fails lane_pair or lane_valid rather than passing.
case "$release" in
  1.0)
    rtl=${RTL_DIR:-$root/rtl}
    defines="-D LANE_OUTPUT=9 -D LANE_DEPTH=6 -D DRAIN=11 -D CLEAR_Q -D CAPTURE_PICK"
    ;;
  1.1)
    rtl=${RTL_DIR:-$root/build/eco/src/rtl}
    defines="-D LANE_OUTPUT=9 -D LANE_DEPTH=6 -D DRAIN=11 -D CAPTURE_PICK"
    ;;
  1.2)
    rtl=${RTL_DIR:-$root/build/f150/src/rtl}
    defines="-D LANE_OUTPUT=10 -D LANE_DEPTH=7 -D DRAIN=12"
    ;;
  1.4)
    rtl=${RTL_DIR:-$root/build/repair/src/rtl}
    defines="-D LANE_OUTPUT=9 -D LANE_DEPTH=6 -D DRAIN=11 -D CAPTURE_PICK -D ALIVE_Q"
    ;;
  1.5)
    rtl=${RTL_DIR:-$root/build/lp_repair/src/rtl}
    defines="-D LANE_OUTPUT=10 -D LANE_DEPTH=7 -D DRAIN=12 -D ALIVE_Q -D UNIT_GATES"
    ;;
  *) usage ;;
esac
# FORMAL_DEFINES replaces them, to show that the proofs fail on a wrong structure
defines=${FORMAL_DEFINES:-$defines}
if [ "$release" = 1.0 ]; then
  out=${BUILD_DIR:-$root/build/formal}
else
  out=${BUILD_DIR:-$root/build/formal-$release}
fi
if [ "$fault" -eq 1 ] && { [ "$release" = 1.2 ] || [ "$release" = 1.5 ]; }; then
  echo "FAIL formal: the fault mutant is made on the peak tracker of releases 1.0, 1.1 and 1.4 only"
  exit 2
fi
if [ ! -f "$rtl/rcor.sv" ]; then
  echo "FAIL formal: no RTL of release $release in $rtl (make eco-sources, f150-sources, repair-sources or lp-repair-sources makes it)"
  exit 1
fi

# Check the tools
for tool in sby eqy yosys yosys-smtbmc yosys-abc z3 python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL formal: $tool not found"
    exit 1
  fi
done

# Lay out the original RTL, the mutant copies and the proof setups
src=$out/src
rm -rf "$src"
mkdir -p "$src"
if ! python3 "$here/mutate.py" --release "$release" --rtl "$rtl" --out "$src"; then
  echo "FAIL formal: the mutants could not be made"
  exit 1
fi
cp "$here"/*.sv "$here"/*.v "$here/reset_checks.py" "$src/"

# Model the clock gates inside the units as clock enables where the units have them: each gated
# register is clocked from the unit's clock with the gate's latch input as its enable, so one
# solver step stays one clock cycle
gates=""
case "$defines" in
  *UNIT_GATES*) gates='flatten\nformalff -declockgate\nopt_clean\nselect -assert-none t:$dlatch' ;;
esac
for setup in "$here"/*.sby "$here"/*.eqy "$here"/*.ys; do
  sed -e "s/@RELEASE_DEFINES@/$defines/g" -e "s/^@UNIT_GATES@\$/$gates/" "$setup" > "$src/$(basename "$setup")"
done
cp "$root/tests/unit/models/sg13g2_slgcp_1.sv" "$src/"

# Proofs, each a name and a command run in $src
declare -a names commands
add() {
  names+=("$1")
  commands+=("$2")
}

# Release 1.2's draw numbers changes 107 and 110 as its mutants 106 and 109, and release 1.5's as
# 105 and 109. Their proofs are named by those numbers.
case "$release" in
  1.2)
    m107=m106
    m110=m109
    ;;
  1.5)
    m107=m105
    m110=m109
    ;;
  *)
    m107=m107
    m110=m110
    ;;
esac

if [ "$fault" -eq 1 ]; then
  add peak_fault "sby -f -d $out/peak_fault peak.sby fault"
else
  # Longest first, so that the short ones fill in beside them. Release 1.5's draw catches change
  # 99, so its crossing and window proofs are not run there.
  if [ "$release" != 1.5 ]; then
    add cdc_m99 "sby -f -d $out/cdc_m99 cdc.sby m99"
  fi
  add peak_$m107 "sby -f -d $out/peak_$m107 peak.sby m107"
  add crossbar_write "eqy -j 1 -f -d $out/crossbar_write crossbar.eqy"
  add peak_$m110 "sby -f -d $out/peak_$m110 peak.sby m110"
  if [ "$release" != 1.5 ]; then
    add window_address "eqy -j 1 -f -d $out/window_address window.eqy"
  fi
  if [ "$release" != 1.2 ] && [ "$release" != 1.5 ]; then
    add peak_m23 "sby -f -d $out/peak_m23 peak.sby m23"
    add seq_m30 "sby -f -d $out/seq_m30 seq.sby m30"
  fi
  add seq_m3 "sby -f -d $out/seq_m3 seq.sby m3"
  add lane_pair "sby -f -d $out/lane_pair lane.sby pair"
  add lane_zero "sby -f -d $out/lane_zero lane.sby zero"
  add lane_unit "sby -f -d $out/lane_unit lane.sby unit"
  add lane_valid "sby -f -d $out/lane_valid link.sby valid"
  add crossbar_route "sby -f -d $out/crossbar_route route.sby route"
  add formatter_load "sby -f -d $out/formatter_load blocks.sby load"
  add peak_reads "sby -f -d $out/peak_reads blocks.sby reads"
  if [ "$release" != 1.5 ]; then
    add cdc_response "sby -f -d $out/cdc_response cdc.sby response"
  fi
  add cdc_quiet "sby -f -d $out/cdc_quiet cdc.sby quiet"
  # With the registered received reset, the mutant's cfg_alive_q may rise on its first edge out
  # of reset. It is left out, and the handshake registers that it clears are checked over the
  # original's first edge out of reset as well.
  case "$defines" in
    *ALIVE_Q*)
      reset_task=m97_alive
      alive="--skip u_cdc.cfg_alive_q --check-enable reset_window --late-enable late_window"
      for register in request_seen_q response_toggle_q serve_q command_valid_q window_request_q; do
        alive="$alive --late u_cdc.$register"
      done
      ;;
    *)
      reset_task=m97
      alive=""
      ;;
  esac

  # The gated sequencer's write slot pointer counts on every edge out of reset, so the mutant's
  # is two slots ahead. It is left out here, and seq_slots shows that its value is not seen.
  case "$defines" in
    *UNIT_GATES*)
      alive="$alive --skip u_sequencer.write_slot_q"
      add seq_slots "sby -f -d $out/seq_slots slots.sby slots"
      ;;
  esac
  add reset_m97 "yosys -q -l $out/reset_flatten.log -s reset_flatten.ys \
    && python3 reset_checks.py rcor_m97_flat.json rcor_m97_checked.json --top rcor_mutant \
       --reset core_rst_n --zero u_cdc.request_toggle_q --zero-enable toggle_quiet $alive \
    && sby -f -d $out/reset_m97 reset.sby $reset_task"
fi

# Run a proof and leave its verdict in a file
run_proof() {
  local name=$1 command=$2 log=$out/$1.log start status verdict
  rm -rf "${out:?}/$name" "$out/$name.verdict"
  start=$(date +%s)
  (cd "$src" && timeout "$limit" bash -c "$command") > "$log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    verdict="UNDECIDED (stopped after $limit s)"
  elif grep -q "DONE (PASS, rc=0)" "$log" && [ "$status" -eq 0 ]; then
    verdict=PASS
  elif grep -q "DONE (FAIL" "$log"; then
    verdict="FAIL ($(grep -m 1 -E 'failed assertion|Failed to prove' "$log" | sed 's/^.*\] //'))"
  elif grep -q "DONE (UNKNOWN" "$log"; then
    verdict="UNDECIDED ($(grep -m 1 -E 'returned' "$log" | sed 's/^.*\] //'))"
  else
    verdict="ERROR (exit $status, see $log)"
  fi
  echo "$verdict|$(( $(date +%s) - start ))" > "$out/$name.verdict"
}

# Run up to $jobs proofs at once. A k-induction proof runs its base case and its induction step
# as two solver processes, so two proofs at once keep to four threads.
echo "formal: release $release, RTL $rtl, $defines"
echo "formal: ${#names[@]} proofs in $out, $jobs at a time, $limit s each at most"
started=$(date +%s)
for index in "${!names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "formal: start ${names[$index]}"
  run_proof "${names[$index]}" "${commands[$index]}" &
done
wait

# Report every verdict
failed=0
for name in "${names[@]}"; do
  if [ -f "$out/$name.verdict" ]; then
    IFS='|' read -r verdict seconds < "$out/$name.verdict"
  else
    verdict="ERROR (no verdict)"
    seconds=0
  fi
  printf 'formal: %-16s %s, %s s\n' "$name" "$verdict" "$seconds"
  case "$verdict" in
    PASS) ;;
    FAIL*)
      failed=$((failed + 1))
      trace=$(find "$out/$name" -name 'trace*.vcd' 2>/dev/null | head -n 1)
      [ -n "$trace" ] && echo "formal:   counterexample in $trace"
      ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "formal: $(( $(date +%s) - started )) s in all"
if [ "$failed" -ne 0 ]; then
  echo "FAIL formal: $failed of ${#names[@]} proofs of release $release did not pass"
  exit 1
fi
echo "PASS formal: ${#names[@]} proofs of release $release"

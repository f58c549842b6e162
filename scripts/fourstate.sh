#!/usr/bin/env bash
# Four-state reset simulation of rcor
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/fourstate
flow_netlist=$root/build/flow/orfs/results/ihp-sg13g2/rcor/base/1_2_yosys.v
netlist=${NETLIST:-$flow_netlist}
netlist_kind=flow
fault=0
dev=0

usage() {
  echo "usage: scripts/fourstate.sh [--dev] [--fault] [[--netlist] FILE]"
  echo "  FILE            gate-level netlist to simulate (default: NETLIST or the flow's 1_2_yosys.v)"
  echo "  --dev           synthesize build/fourstate/dev_netlist.v from the RTL and simulate it"
  echo "  --fault         simulate copies with a reset cut, each of which must fail"
}

fail() {
  echo "FAIL fourstate: $*"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=1 ;;
    --dev) dev=1 ;;
    --netlist)
      [ $# -ge 2 ] || fail "--netlist needs a file"
      netlist=$2
      netlist_kind=given
      shift
      ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; fail "unknown option $1" ;;
    *)
      netlist=$1
      netlist_kind=given
      ;;
  esac
  shift
done
[ -n "${NETLIST:-}" ] && [ "$netlist_kind" = flow ] && netlist_kind=given

# Check the tools and the kit's models
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cell_model=$cells/verilog/sg13g2_stdcell.v
udp_model=$cells/verilog/sg13g2_udp.v
sram_model=$sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
sram_core_model=$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
for model in "$cell_model" "$udp_model" "$sram_model" "$sram_core_model"; do
  [ -f "$model" ] || fail "missing model $model"
done
bench=$root/tests/fourstate/fourstate_tb.v
[ -f "$bench" ] || fail "missing testbench $bench"
mkdir -p "$out"
start=$SECONDS

# List the RTL in design order, from DESIGN_JSON when given (release 1.1's patched copy)
design=${DESIGN_JSON:-$root/design.json}
rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$design") || fail "cannot read the file list from $design"
[ -n "$rtl_files" ] || fail "$design lists no RTL"

# Synthesize the development netlist when the RTL is newer
if [ "$dev" -eq 1 ]; then
  netlist=$out/dev_netlist.v
  netlist_kind=dev
  rebuild=0
  [ -s "$netlist" ] || rebuild=1
  for file in $rtl_files; do
    [ "$root/$file" -nt "$netlist" ] && rebuild=1
  done
  if [ "$rebuild" -eq 1 ]; then
    command -v yosys > /dev/null || fail "yosys not found"
    slow_lib=$cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    sram_lib=$sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    sources=""
    for file in $rtl_files; do
      sources="$sources $root/$file"
    done
    rm -f "$netlist"
    {
      echo "read_liberty -lib $slow_lib"
      echo "read_liberty -lib $sram_lib"
      echo "read_slang --ignore-assertions$sources --top rcor"
      echo "synth -top rcor -flatten"
      echo "dfflibmap -liberty $slow_lib"
      echo "abc -liberty $slow_lib"
      echo "opt_clean"
      echo "write_verilog -noattr $netlist"
    } > "$out/dev_netlist.ys"
    echo "fourstate: synthesizing $netlist from rtl/"
    if ! yosys -q -l "$out/dev_netlist.log" -s "$out/dev_netlist.ys" > /dev/null 2>&1 || [ ! -s "$netlist" ]; then
      tail -n 20 "$out/dev_netlist.log"
      rm -f "$netlist"
      fail "development synthesis"
    fi
  else
    echo "fourstate: $netlist is newer than rtl/, reused"
  fi
fi

# Check that the netlist exists and belongs to the current RTL
[ -s "$netlist" ] || fail "netlist $netlist is missing"
grep -q '^module rcor *(' "$netlist" || fail "netlist $netlist has no module rcor"
echo "fourstate: netlist $netlist ($netlist_kind, written $(date -u -r "$netlist" '+%Y-%m-%d %H:%M UTC'))"
for file in $rtl_files; do
  if [ "$root/$file" -nt "$netlist" ]; then
    fail "netlist is older than $file, so it does not show the current RTL (rerun synthesis or use --dev)"
  fi
done

# Resolve the source attributes, where present, and reject a netlist made from other RTL
rtl_dir=$(realpath "$root/$(dirname "$(echo "$rtl_files" | head -n 1)")")
sources=$(grep -o 'src = "[^":]*\.sv' "$netlist" | sed 's/^src = "//' | sort -u)
if [ -n "$sources" ]; then
  resolved=0
  for source in $sources; do
    for base in "" "${FLOW_HOME:-/opt/orfs/flow}/" "$(dirname "$netlist")/" "$root/"; do
      case $source in
        /*) candidate=$source ;;
        *) candidate=$base$source ;;
      esac
      if [ -f "$candidate" ]; then
        resolved=$((resolved + 1))
        source_dir=$(dirname "$(realpath "$candidate")")
        [ "$source_dir" = "$rtl_dir" ] || fail "netlist was synthesized from $source_dir, not from $rtl_dir"
        break
      fi
    done
  done
  echo "fourstate: $resolved of $(echo "$sources" | wc -l) source files named in the netlist resolved, all in $rtl_dir"
else
  echo "fourstate: netlist has no source attributes, checked by date only"
fi

# Drop the ifnone edge paths from a copy of the cell model. Icarus does not support them, and
# the specify blocks are not simulated anyway.
awk '/^[ \t]*ifnone[ \t]*$/ {getline; next} {print}' "$cell_model" > "$out/sg13g2_stdcell.v"
grep -q ifnone "$out/sg13g2_stdcell.v" && fail "ifnone paths left in the cell model copy"

# Compile one netlist with the bench
compile() {
  local name=$1
  local design=$2
  echo "fourstate: compiling $name"
  if ! iverilog -g2005 -DFUNCTIONAL -s fourstate_tb -o "$out/$name.vvp" "$bench" "$design" \
      "$out/sg13g2_stdcell.v" "$udp_model" "$sram_model" "$sram_core_model" > "$out/$name.compile.log" 2>&1; then
    tail -n 20 "$out/$name.compile.log"
    fail "compile of $name"
  fi
  if grep -qiE 'sorry|error' "$out/$name.compile.log"; then
    grep -iE 'sorry|error' "$out/$name.compile.log" | head -n 10
    fail "compile of $name reported problems"
  fi
}

# Run one compiled bench at one clock phase, leaving the verdict in $verdict
simulate() {
  local name=$1
  local log=$2
  local core_phase=$3
  local cfg_phase=$4
  echo "fourstate: simulating $name, clk_core from $core_phase ps, clk_cfg from $cfg_phase ps"
  timeout 300 vvp -n "$out/$name.vvp" +core_phase_ps=$core_phase +cfg_phase_ps=$cfg_phase > "$log" 2>&1
  local status=$?
  grep -E '^fourstate:' "$log" | sed 's/^/  /'
  verdict=$(grep -E '^(PASS|FAIL) fourstate' "$log" | tail -n 1)
  [ "$status" -eq 0 ] || verdict="crash (vvp exit $status)"
  echo "  ${verdict:-no verdict}"
}

# Run the clean bench, releasing the resets just after and just before a clock edge
if [ "$fault" -eq 0 ]; then
  compile clean "$netlist"
  runs=0
  failed=0
  for phases in 1300:6700 2252:5050 2352:4950; do
    simulate clean "$out/clean_${phases/:/_}.log" "${phases%%:*}" "${phases##*:}"
    [ "$verdict" = "PASS fourstate" ] || failed=$((failed + 1))
    runs=$((runs + 1))
  done
  [ "$failed" -eq 0 ] || fail "$failed of $runs runs on the $netlist_kind netlist $netlist"
  echo "PASS fourstate: $runs runs on the $netlist_kind netlist $netlist, $((SECONDS - start)) s"
  exit 0
fi

# Cut a reset in a copy of the netlist
inject() {
  python3 - "$netlist" "$out/fault_$1.v" "$1" <<'EOF'
import re
import sys

source, target, fault = sys.argv[1:4]
lines = open(source).read().split("\n")

def clean(net):
    return net.replace("\\", "").replace(" ", "")

# Collect the instances with their module and pin lines
module = ""
instances = []
current = None
for number, line in enumerate(lines):
    found = re.match(r"^module\s+([^\s(]+)", line)
    if found:
        module = clean(found.group(1))
        continue
    found = re.match(r"^\s+(\\?\S+)\s+(\\?\S+)\s*\($", line)
    if found and found.group(1) not in ("module", "assign", "wire", "input", "output"):
        current = {"module": module, "cell": clean(found.group(1)), "name": clean(found.group(2)), "pins": {}}
        continue
    if current is not None:
        pin = re.match(r"^\s+\.(\w+)\((.*)\),?$", line)
        if pin:
            current["pins"][pin.group(1)] = (number, clean(pin.group(2)))
        elif re.match(r"^\s+\);", line):
            instances.append(current)
            current = None

def path(instance):
    return instance["module"].split("$rcor.", 1)[1] + "." if "$rcor." in instance["module"] else ""

def tie(instance, pin):
    number, net = instance["pins"][pin]
    lines[number] = re.sub(r"\.%s\(.*\)" % pin, ".%s(1'h1)" % pin, lines[number])
    print("  %s %s in %s: %s tied high (was %s)" % (instance["cell"], instance["name"], instance["module"], pin, net))

flops = [i for i in instances if re.match(r"sg13g2_s?df", i["cell"]) and "RESET_B" in i["pins"] and "Q" in i["pins"]]
if fault == "sync":
    # Cut the reset pin of the core reset synchronizer, at the instance if the netlist keeps it
    targets = [i for i in instances if i["name"] == "u_reset_core" and "rst_n" in i["pins"]]
    if targets:
        pin, expected = "rst_n", 1
    else:
        targets = [f for f in flops if re.match(r"^u_reset_core\.stage[12]_q$", path(f) + f["pins"]["Q"][1])]
        pin, expected = "RESET_B", 2
else:
    # Cut the reset of the flop that drives meas_ready
    targets = [f for f in flops
               if re.match(r"^(meas_ready|u_formatter\.(meas_ready|ready_q\[0\]))$", path(f) + f["pins"]["Q"][1])]
    pin, expected = "RESET_B", 1
if len(targets) != expected:
    print("  found %d places for the %s fault, expected %d" % (len(targets), fault, expected))
    sys.exit(1)
for instance in targets:
    tie(instance, pin)
open(target, "w").write("\n".join(lines))
EOF
}

# Run each faulty copy, which must fail on unknown outputs
detected=0
for name in sync flop; do
  case $name in
    sync) echo "fourstate: fault $name, core reset synchronizer without its reset" ;;
    flop) echo "fourstate: fault $name, meas_ready flop without its reset" ;;
  esac
  inject "$name" || fail "could not place the $name fault in $netlist"
  compile "fault_$name" "$out/fault_$name.v"
  simulate "fault_$name" "$out/fault_$name.log" 1300 6700
  unknown=$(sed -n 's/.*unknown control outputs \([0-9]*\),.*/\1/p' "$out/fault_$name.log" | tail -n 1)
  if [ "${verdict%%:*}" = "FAIL fourstate" ] && [ "${unknown:-0}" -gt 0 ]; then
    echo "fourstate: fault $name detected, $unknown checks saw an unknown control output"
    detected=$((detected + 1))
  else
    fail "fault $name was not detected on the $netlist_kind netlist (${verdict:-no verdict})"
  fi
done
echo "PASS fourstate --fault: $detected of 2 faults detected on the $netlist_kind netlist $netlist, $((SECONDS - start)) s"

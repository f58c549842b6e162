#!/usr/bin/env bash
# Scan shift simulation of rcor
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/scan_shift
netlist=$root/build/flow/stitched.v
chains=$root/build/flow/reports/scan_chains.txt
seed=1
margin=32
fault=0

usage() {
  echo "usage: scripts/scan_shift.sh [--fault] [--netlist FILE] [--chains FILE] [--seed N]"
  echo "  --netlist FILE  stitched gate-level netlist (default build/flow/stitched.v)"
  echo "  --chains FILE   chain list written with it (default build/flow/reports/scan_chains.txt)"
  echo "  --seed N        seed of the shifted pattern (default 1)"
  echo "  --fault         simulate copies with a broken chain link, each of which must fail"
}

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=1 ;;
    --netlist|--chains|--seed)
      [ $# -ge 2 ] || fail "$1 needs a value"
      case $1 in
        --netlist) netlist=$(realpath "$2") ;;
        --chains) chains=$(realpath "$2") ;;
        --seed) seed=$2 ;;
      esac
      shift
      ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown argument $1" ;;
  esac
  shift
done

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
bench=$root/tests/scan/scan_shift_tb.v
[ -f "$bench" ] || fail "missing testbench $bench"
mkdir -p "$out"
start=$SECONDS

# Check the netlist and its chain list
[ -s "$netlist" ] || fail "netlist $netlist is missing (make stitch writes it)"
[ -s "$chains" ] || fail "chain list $chains is missing (make stitch writes it)"
grep -q '^module rcor *(' "$netlist" || fail "netlist $netlist has no module rcor"
for file in "$root"/rtl/*.sv; do
  [ "$file" -nt "$netlist" ] && fail "netlist is older than rtl/$(basename "$file"), so it does not show the current RTL"
done
echo "scan_shift: netlist $netlist, written $(date -u -r "$netlist" '+%Y-%m-%d %H:%M UTC')"
lengths=$(sed -n 's/^chain \([0-9]*\) length \([0-9]*\) .*/\1 \2/p' "$chains")
[ "$(echo "$lengths" | wc -l)" -eq 4 ] || fail "$chains does not list four chains"
plusargs=""
for chain in 0 1 2 3; do
  length=$(echo "$lengths" | awk -v c=$chain '$1 == c {print $2}')
  [ -n "$length" ] || fail "$chains has no length for chain $chain"
  plusargs="$plusargs +length$chain=$length"
done
echo "scan_shift: chain lengths from $chains:$plusargs"

# Rename instances that share a name with a net in a copy of the netlist
# Verilog gives nets and instances one name space, so Icarus rejects such a netlist.
netlist_copy=$out/netlist.v
python3 - "$netlist" "$netlist_copy" <<'EOF' || fail "could not prepare a copy of $netlist"
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+ |\w+)\s*;", text, re.M))
renamed = []

def rename(found):
    name = found.group(2)
    if name not in wires:
        return found.group(0)
    renamed.append(name.strip())
    new = name[:-1] + "_cell " if name.endswith(" ") else name + "_cell"
    return found.group(1) + new + found.group(3)

text = re.sub(r"^(\s*\w+\s+)(\\\S+ |\w+)(\s*\()", rename, text, flags=re.M)
open(target, "w").write(text)
print("scan_shift: %d instances renamed apart from their nets%s" % (len(renamed),
      (", such as " + ", ".join(renamed[:3])) if renamed else ""))
EOF

# Copy the cell model for Icarus
# Icarus does not support the ifnone edge paths, so they are dropped. Flop and latch outputs get
# 100 ps, because with zero delay a flop behind a clock gate takes its neighbour's new value.
awk '/^[ \t]*ifnone[ \t]*$/ {getline; next} {print}' "$cell_model" |
  sed -E 's/^([ \t]*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);/\1buf #0.1 (\2, int_fwire_\3);/' > "$out/sg13g2_stdcell.v"
grep -q ifnone "$out/sg13g2_stdcell.v" && fail "ifnone paths left in the cell model copy"
for cell in sg13g2_sdfrbpq_1 sg13g2_dllrq_1; do
  sed -n "/^module $cell /,/^endmodule/p" "$out/sg13g2_stdcell.v" | grep -q 'buf #0.1 (Q,' ||
    fail "no output delay added to $cell in the cell model copy"
done

# Compile one netlist with the bench
compile() {
  local name=$1
  local design=$2
  echo "scan_shift: compiling $name"
  if ! iverilog -g2005 -DFUNCTIONAL -s scan_shift_tb -o "$out/$name.vvp" "$bench" "$design" \
      "$out/sg13g2_stdcell.v" "$udp_model" "$sram_model" "$sram_core_model" > "$out/$name.compile.log" 2>&1; then
    tail -n 20 "$out/$name.compile.log"
    fail "compile of $name"
  fi
  if grep -qiE 'sorry|error' "$out/$name.compile.log"; then
    grep -iE 'sorry|error' "$out/$name.compile.log" | head -n 10
    fail "compile of $name reported problems"
  fi
}

# Run one compiled bench, leaving the verdict in $verdict
simulate() {
  local name=$1
  echo "scan_shift: simulating $name"
  timeout 900 vvp -n "$out/$name.vvp" $plusargs +seed=$seed +margin=$margin > "$out/$name.log" 2>&1
  local status=$?
  grep -E '^scan_shift:' "$out/$name.log" | sed 's/^/  /'
  verdict=$(grep -E '^(PASS|FAIL) scan_shift' "$out/$name.log" | tail -n 1)
  [ "$status" -eq 0 ] || verdict="crash (vvp exit $status)"
  echo "  ${verdict:-no verdict}"
}

# Shift through the stitched netlist
if [ "$fault" -eq 0 ]; then
  compile clean "$netlist_copy"
  simulate clean
  [ "$verdict" = "PASS scan_shift: 4 chains" ] || fail "shift through $netlist (${verdict:-no verdict})"
  echo "PASS scan_shift: four chains shifted through $netlist, $((SECONDS - start)) s"
  exit 0
fi

# Break one chain link in a copy of the netlist
inject() {
  python3 - "$netlist_copy" "$chains" "$out/fault_$1.v" "$1" <<'EOF'
import re
import sys

source, chain_list, target, fault = sys.argv[1:5]
lines = open(source).read().split("\n")

# Flops of each chain in order, by their names in the netlist
order = {}
for line in open(chain_list):
    found = re.match(r"^(\d+) \d+ flop \S+ (.+)$", line.strip())
    if found:
        order.setdefault(int(found.group(1)), []).append(found.group(2).replace("\\", ""))

# Line of each instance's scan input
scan_pin = {}
current = None
for number, line in enumerate(lines):
    found = re.match(r"^\s*sg13g2_\w+\s+\\?(\S+)\s+\(", line)
    if found:
        current = found.group(1)
    if current is not None and re.search(r"\.SCD\(", line):
        scan_pin[current] = number
    if re.search(r"\);\s*$", line):
        current = None

def scan_net(name):
    found = re.search(r"\.SCD\((\\\S+ |[^()\s]+)\)", lines[scan_pin[name]])
    return found.group(1)

def connect(name, net):
    old = scan_net(name)
    lines[scan_pin[name]] = lines[scan_pin[name]].replace(".SCD(%s)" % old, ".SCD(%s)" % net)
    print("  %s: SCD from %s to %s" % (name, old.strip(), net.strip()))

missing = [name for chain in order.values() for name in chain if name not in scan_pin]
if len(order) != 4 or missing:
    print("  chain list and netlist disagree: %d chains, %d flops without a scan input" % (len(order), len(missing)))
    sys.exit(1)
if fault == "swap":
    # Exchange the scan inputs of a flop in chain 0 and one in chain 1
    first = order[0][len(order[0]) // 3]
    second = order[1][len(order[1]) // 2]
    first_net, second_net = scan_net(first), scan_net(second)
    connect(first, second_net)
    connect(second, first_net)
elif fault == "cut":
    # Tie the scan input of a flop in the middle of chain 2 low
    connect(order[2][len(order[2]) // 2], "1'b0")
else:
    # Skip one flop of chain 3, so the chain is a bit short
    index = 2 * len(order[3]) // 3
    connect(order[3][index + 1], scan_net(order[3][index]))
open(target, "w").write("\n".join(lines))
EOF
}

# Run each faulty copy, which must fail on the chains it breaks
detected=0
for name in swap cut skip; do
  case $name in
    swap) echo "scan_shift: fault $name, links of chains 0 and 1 exchanged"; broken="0 1" ;;
    cut) echo "scan_shift: fault $name, a link of chain 2 tied low"; broken="2" ;;
    skip) echo "scan_shift: fault $name, a flop of chain 3 bypassed"; broken="3" ;;
  esac
  inject "$name" || fail "could not place the $name fault in $netlist"
  compile "fault_$name" "$out/fault_$name.v"
  simulate "fault_$name"
  missed=""
  for chain in $broken; do
    grep -qE "^scan_shift: chain $chain, .*: FAIL$" "$out/fault_$name.log" || missed="$missed $chain"
  done
  if [ "${verdict%%:*}" = "FAIL scan_shift" ] && [ -z "$missed" ]; then
    echo "scan_shift: fault $name detected on chains $broken"
    detected=$((detected + 1))
  else
    fail "fault $name was not detected (chains not failed:${missed:- none}, ${verdict:-no verdict})"
  fi
done
echo "PASS scan_shift --fault: $detected of 3 faults detected in $netlist, $((SECONDS - start)) s"

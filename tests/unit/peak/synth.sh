#!/usr/bin/env bash
# Trial synthesis and timing of rcor_peak
set -euo pipefail
cd "$(dirname "$0")/../../.."
mkdir -p build/peak

echo "synth: copying the slow-corner Liberty"
cp "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" build/peak/slow.lib

echo "synth: writing the ABC drive and load"
printf 'set_driving_cell sg13g2_buf_4\nset_load 10\n' > build/peak/abc.constr

echo "synth: running Yosys"
yosys -q -l build/peak/synth.log -s tests/unit/peak/synth.ys > /dev/null

echo "synth: running OpenSTA"
sta -no_init -no_splash -exit -threads 4 tests/unit/peak/sta.tcl > build/peak/sta.log 2>&1

# Fail on a missing or unparsed figure
cells=$(awk '/cells$/ && $1 ~ /^[0-9]+$/ {print $1; exit}' build/peak/rcor_peak_cells.txt)
area=$(awk '/Chip area for module/ {print $NF; exit}' build/peak/rcor_peak_cells.txt)
wns=$(awk '/^wns max/ {print $3; exit}' build/peak/sta.log)
slack=$(awk '/slack \((MET|VIOLATED)\)/ {print $1; exit}' build/peak/sta.log)
if [ -z "$cells" ] || [ -z "$area" ] || [ -z "$wns" ] || [ -z "$slack" ]; then
  echo "synth: a figure is missing from the reports"
  echo "FAIL"
  exit 1
fi
echo "synth: $cells cells, $area um2"
echo "synth: worst register-to-register slack $slack ns"
if awk -v s="$slack" 'BEGIN {exit !(s < 0)}'; then
  echo "FAIL"
  exit 1
fi
echo "PASS"

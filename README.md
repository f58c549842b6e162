# Cavite-RCOR

Cavite-RCOR is the two-dimensional Rayleigh correlator of an OFDR strain
interrogator: one flat block, `rcor`, of standard cells (counted below) and
eight 256x32 two-port SRAMs, in IHP SG13G2 at 133 MHz, with a 150 MHz grade
for the same slot. For each pair of tiles (64 spectral bins by 16 fiber
segments of complex Q1.15 samples, one from the measurement scan and one from
the stored reference) it takes both 2D FFTs, multiplies the measurement
spectrum by the conjugate of the reference spectrum, transforms the product
back and reports the correlation peak, with 8 fractional bits on each axis,
as one 64-bit result word.

![Routed rcor, 150 MHz grade at lower power with the port repairs: the eight SRAMs in two rows along the long edges, the engine between them](runs/layout_lp_repair.png)

Routed layout of release 1.5, the 150 MHz grade at lower power with the port
repairs (run Q3), drawn from its GDS by `scripts/layout_png.py`; release 1.4's
(run R5) is `runs/layout_repair.png`, release 1.3's `runs/layout_lp.png`,
release 1.2's `runs/layout_f150.png` and release 1.1's `runs/layout.png`.

**Signed off: releases 1.0, 1.1 and 1.2, each by its release run, and release
1.4 by the release bars (run V14, `SIGNOFF PASS`) over its rebuild from a
clean checkout (S14), byte for byte the database of its development run R5.
Releases 1.3 and 1.5 are not signed off:** the sign-off command passes them
(release 1.5 in its development run Q3, and with the release bars over that
database in run V15), but each misses the grade's power
ceiling of 88.0 mW on the project's own figure, which counts each SRAM port's
two enables as the one net that they are (98.42 mW and 98.16 mW). Each
release is named by its commit; the repository keeps no tags. The figures of
releases 1.4 and 1.5 come from runs R5 and Q3 of commit ec3407a.

| Release | Commit | Release run | Configuration | Change |
|---|---|---|---|---|
| 1.5 | ec3407a | none (development run Q3; release bars V15 over its database) | `signoff/rcor_f150_lp_repair.toml` | release 1.3 with three repairs at the ports (the framing flag and FRAME_COUNT on the edge that disarms the core, a window read served while a finished pair waits for the result register, and the received resets registered once more in the crossing); a new layout on release 1.3's die and pins |
| 1.4 | ec3407a, rebuilt byte for byte at 5a18685 | S14 and V14 (development run R5) | `signoff/rcor_repair.toml` | release 1.1 with the same three repairs; a new layout on release 1.1's die and pins |
| 1.3 | dd7c579 | S13 | `signoff/rcor_f150_lp.toml` | the 150 MHz grade at 82.5 mW on the workload by the sign-off's figure (98.42 mW counting the banks' enables as one net), with release 1.2's function, ports, cycles, die and pins: register groups behind clock gates of their own, and a clock tree power recovery on the built tree |
| 1.2 | 7dbf281 | S12 | `signoff/rcor_f150.toml` | a 150 MHz grade of release 1.1's function on the same die and pins, built anew from synthesis |
| 1.1 | df00da7 | S11 | `signoff/rcor_eco1.toml` | a CLEAR restarts SAT_COUNT, FRAME_COUNT, PAIRS and the sticky flags from the events of its own core cycle; an ECO on 1.0's routed database |
| 1.0 | 6a9d2af | S10 | `signoff/rcor.toml` | first release |

Releases 1.0 to 1.3 keep three faults at the ports, which 1.4 and 1.5
repair: FRAMING and FRAME_COUNT follow a framing event one edge after it
disarms the core, a window read waits for `res_ready` while a finished pair
waits for the result register, and a core reset in the setup window of the
clk_cfg edge that takes a read's answer can acknowledge the read with the
previous word ([Cavite-RCOR release notes](doc/release_notes.rst), Known
limits of releases 1.0 to 1.3). Use release 1.4 or 1.5 for a new chip.

Run S13, one uninterrupted `make signoff` of commit dd7c579 in a clean clone
with an empty build folder and an empty HOME, and `make signoff-release` over
its build ended with `SIGNOFF PASS` for releases 1.0 to 1.3. S13 rebuilt
releases 1.0, 1.1 and 1.2 byte for byte as S12 had (S12 had rebuilt S11's,
and S11 S10's release 1.0), and release 1.3 byte for byte as its development
run C3; the builds of releases 1.0, 1.2 and 1.3 made beside runs R5 and Q3
(the frozen references of releases 1.4 and 1.5, and release 1.3's power run)
gave the same databases again, and so did S14 ([Runs of releases 1.4 and
1.5](runs/repair.rst), S14, V14 and V15), with release 1.4's as R5's. Each
column's figures are those of the runs
it names (S13: Cavite-RCOR release notes, Release 1.3, Sign-off; releases 1.4
and 1.5: [Runs of releases 1.4 and 1.5](runs/repair.rst); earlier runs:
[Run history](runs/history.rst) and [Runs of release 1.3](runs/lp.rst)).

## Targets and results

| Target | Limit | 1.0 (S10 to S13) | 1.1 (S11 to S13) | 1.2, 150 MHz grade (S12, S13) | 1.3, 150 MHz at lower power (C3, S13) | 1.4 (R5, V14) | 1.5, 150 MHz at lower power with the repairs (Q3, V15) |
|---|---|---|---|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.23 ns uncertainty | 7.518 ns (6.666 ns for the grade) | +0.328 ns (a lane's byte product, `g_lane[0].u_lane/twiddle_re_q[11]` to `half_rr_high_q[18]`) | +0.327 ns (the same lane path as 1.0) | +0.109 ns (`u_crossbar_east/g_bank[0].data_route_q[2]` to `u_peak/capture_data_q[0]`) | +0.087 ns, goal +0.084 ns (lane 0's `in_halve_q` through the butterfly sum to `sum_re_q[15]`) | +0.337 ns (`u_peak/capture_neighbour_q` to `u_peak/g_slot[0].real_cross_q[15]`) | +0.152 ns, goal +0.084 ns (port `meas_valid` to `u_formatter/write_word[4]`) |
| Hold, every corner and mode | 0 ns | +0.006 ns fast (port `meas_data[0]`), +0.029 ns typical, +0.067 ns slow | +0.025 ns fast, +0.070 ns typical, +0.125 ns slow | +0.037 ns fast (port `meas_data[31]`), +0.092 ns typical, +0.149 ns slow | +0.040 ns fast (`u_crossbar_east/g_bank[1].data_route_q[3]` to the scan input of its slice's clock enable register), +0.083 ns typical, +0.102 ns slow (goal +0.027 ns) | +0.032 ns fast (`u_crossbar_west/g_bank[2].write_data_q[30]` to a scan input in the peak tracker), +0.059 ns typical, +0.092 ns slow | +0.043 ns fast (`u_peak/power_q[1][21]` to a scan input of the west crossbar), +0.099 ns typical, +0.193 ns slow (goal +0.027 ns) |
| Slew, capacitance, fanout (library limits) | 2.5 ns, 300 fF, 8 at slow | 0 pins over | 0 pins over | 0 pins over | 0 pins over | 0 pins over | 0 pins over |
| Clock slew at the typical corner | 150 ps | 128 ps | 128 ps | 79 ps; port skew 0.202 ns at slow (at most 0.5) | 125 ps; port skew 0.261 ns at slow | 137 ps; port skew 0.212 ns at slow | 118 ps; port skew 0.124 ns at slow |
| Cycles from first sample to result (bench `workload`); read address to bank write (`scripts/latency.sh`) | at most 9,800; at most 12 cycles | 9,426; 11 | 9,426; 11 | 9,438; 12 (on the grade's sources) | 9,438; 12 (on its sources) | 9,426; 11 | 9,438; 12 |
| Cells at synthesis: synth_cells; logic_cells (`scripts/count_cells.py`); placed cells without fill | about 31,000, ceiling 62,000 (size check: logic_cells at most 1.5 x 62,000 = 93,000) | 39,853; 37,180; 51,290 | 39,893; 37,221; 51,331 | 44,475; 41,208; 59,177 | 44,858; 41,604; 59,533 | 39,262; 36,663; 51,093 | 44,815; 41,577; 59,252 |
| Outline | 4:1 die, at most 2,530,000 um2 | die 3,175.20 x 793.80 um (4.0000:1, 2,520,474 um2) | die 3,175.20 x 793.80 um, as 1.0 | release 1.1's die and pins (frozen check, 4 of 4 items) | release 1.2's die and pins (frozen check, 4 of 4 items) | release 1.1's die and pins (frozen check against release 1.0's database, 4 of 4 items) | release 1.2's die and pins (frozen check, 4 of 4 items) |
| Static IR drop; power on the workload, typical corner | 3% per rail; (no limit) | 0.16%; 68.4 mW at 133 MHz | 0.16%; 68.4 mW at 133 MHz | 0.29%; 95.7 mW at 150 MHz | 0.17%; 82.5 mW at 150 MHz by the sign-off (ceiling 88.0 mW); 98.4 mW with the banks' enables as one net (`make lp-bank-power`), over the ceiling | 0.18%; 68.1 mW at 133 MHz | 0.18%; 82.3 mW at 150 MHz by the sign-off (ceiling 88.0 mW); 98.2 mW with the banks' enables as one net (`make lp-repair-bank-power`), over the ceiling |
| DRC, LVS | clean | 862 KLayout rules clean; LVS match (136,370 instances, 51,894 nets, 231 ports) | 862 KLayout rules clean; LVS match (136,392 instances, 51,935 nets, 231 ports) | 862 KLayout rules clean; LVS match (137,941 instances, 59,778 nets, 231 ports) | 862 KLayout rules clean; LVS match (138,855 instances, 60,100 nets, 231 ports) | 862 KLayout rules clean; LVS match (136,196 instances, 51,689 nets, 231 ports) | 862 KLayout rules clean; LVS match (139,090 instances, 59,830 nets, 231 ports) |
| Scan | four chains within 10% | four chains of 1,043 to 1,044 flops; shift simulation passes on the final netlist | the same | four chains of 1,232 to 1,233 flops; shift simulation passes on the final netlist | four chains of 1,239 flops; shift simulation passes on the final netlist | four chains of 1,043 to 1,044 flops; shift simulation passes on the final netlist | four chains of 1,239 to 1,240 flops; shift simulation passes on the final netlist |
| Slice placement | two rows, bit order | holds (`make slice-check`) | holds (`make eco-slice-check`) | holds (`make f150-slice-check`) | holds (`make lp-slice-check`) | holds (`make repair-slice-check`) | holds (`make lp-repair-slice-check`) |
| Coverage; mutants caught | 90% of lines and branches; 85% (26 of 30), 70% in control | 99.77% and 99.70%; 27 of 30, 16 of 20 | 99.77% and 99.70%; 27 of 30, 16 of 20 | 99.78% and 99.71%; 29 of 30, 16 of 20 | 99.78% and 99.71%; 28 of 30, 17 of 20 | 99.78% and 99.71%; 27 of 30, 16 of 20 | 99.79% and 99.71%; 28 of 30, 16 of 20 |
| Hand-off views | rebuilt views equal the committed ones | `handoff/` rebuilt byte for byte | `handoff/1.1` rebuilt byte for byte | `handoff/1.2` rebuilt byte for byte (LEF, SDC) and entry for entry (Liberty) | `handoff/1.3` rebuilt byte for byte (6 of 6 items) | `handoff/1.4` rebuilt byte for byte (6 of 6 items) | `handoff/1.5` rebuilt byte for byte (6 of 6 items) |
| ECO (release 1.1's own targets in `signoff/rcor_eco1.toml`, set from the count of its cones before the first physical run): cells added; removed; frozen cells moved or resized; nets routed again | at most 140 (125 copied, up to 15 repair cells); at most 105; none; at most 400 | | 136 (125 copied, 6 fanout and 5 hold buffers); 95; none; 361 | |  | | |
| ECO: setup, slow; hold, each corner and mode | at least +0.303 ns (S10 less 25 ps); no worse than S10 (+0.0057 fast, +0.0293 typical, +0.0674 slow) | | +0.327 ns; +0.0251 fast, +0.0705 typical, +0.1245 slow | |  | | |

Limits are the specification's except in the ECO rows and the setup and hold
goals of releases 1.3 and 1.5 (release 1.2's margins less 25 and 10 ps). synth_cells counts every
standard cell of the synthesized netlist; logic_cells, the project's count,
leaves out its buffers and tie cells (2,640 and 33 in release 1.0, 2,639 and
33 in 1.1, 3,160 and 107 in the grade, counted in the netlists S12 signed
off; 3,254 together in release 1.3, whose netlist S13 signed off); neither counts the SRAMs. The sign-off command's size check holds
logic_cells to 1.5 times the specification's 62,000 cells.

## What is closed and what is open

Closed: the specification ([Cavite-RCOR design plan](doc/plan.rst),
[Cavite-RCOR interface](doc/interface.rst), which state the releases' CLEAR
rules and the repaired port behaviour), design review and integration notes;
the bit-exact model and vector sets; the RTL at full size; for each release,
benches, flow, sign-off and hand-off views, as the Cavite-RCOR release notes
list them; the project's scripts and CI. The three port repairs of releases
1.4 and 1.5 each have a test that fails on the released RTL (bench runs
`framing_edge` and `window_wait`, the reset capture bench) and a row in the
design review (PR-01 to PR-03).

Open:
- Power ceiling of the lower-power grade (88.0 mW): releases 1.3 and 1.5 pass
  the sign-off's power check (82.5 and 82.3 mW), but the sign-off takes each
  bank port's memory enable and read or write enable as independent signals
  although they are one net, which weights each bank's access energy by the
  square of its enable's duty. Counted as one net (`scripts/lp/bank_power.py`,
  which reproduces the rest of the sign-off's figure exactly), release 1.3
  draws 98.42 mW and release 1.5 98.16 mW, so both miss the ceiling and are
  not signed off on it; `signoff/pending` lists both (rows `lp-bank-power` and
  `lp-repair-bank-power`). Every release's sign-off power reads about 15.9 mW
  low for the same reason (the design note, Power groups and power per MHz).
- `make signoff`, which rebuilds all six releases, has not run to its end
  from a clean checkout: S14 (commit 5a18685) rebuilt releases 1.0 to 1.4 byte
  for byte as earlier runs had and was stopped during release 1.5's flow,
  before its sign-off step. Release 1.4's release bars were run by hand over
  S14's database (V14) and release 1.5's over its development database (V15),
  and both passed. Run B15, release 1.5's flow alone in S14's clone, then
  rebuilt release 1.5 byte for byte as Q3. The project's scripts of both
  releases ran only in R5 and Q3. Their views carry
  the development runs' verdicts.
- Release 1.3 meets its setup goal by 3.5 ps (+0.0875 ns against +0.084 ns),
  on lane 0's butterfly sum.
- Release 1.2's setup margin is +0.109 ns, on one crossbar-to-peak path whose
  capture clock arrives 0.54 ns ahead of its launch (the unfinished trial A9:
  Cavite-RCOR release notes, Known limits and open items of the grade).
- The grade starts at 55.1% utilization on the 133 MHz die (its floorplan
  check's window is 52% to 56%), 66.5% after routing.
- Fast-corner hold is +0.006 ns in release 1.0, from port `meas_data[0]`
  (release 1.1 has a delay cell there: +0.025 ns), and +0.037 ns in the
  grade, from port `meas_data[31]`.
- Mutants 3, 23, 30, 97, 99, 107 and 110 survive the sign-off command's draw
  for releases 1.0, 1.1 and 1.4, 3, 97, 99, 106 and 109 for 1.2 (the same
  changes but 23 and 30, which it catches), and 3, 15, 97, 105, 109 and 110
  for 1.5 (105 and 109 are changes 107 and 110 again). The mutant proofs show
  each invisible at the ports, block by block on each release's own RTL
  ([Mutant proof runs](runs/formal.rst), runs F01 to F03, F06 and F07, and F12
  and F13 in a clean clone, for the shared changes, and [Release 1.5 survivor proof runs](runs/formal_repair.rst),
  G01 and G03, for 1.5's mutants 15 and 110). Mutant 110 of release 1.5 ends
  a register reset one clk_core edge early on the core side, and its proof
  needs the interface's clock ratio (it fails without it). The joining of the
  block proofs at the ports is argued
  ([Mutant equivalence proofs](tests/formal/README.rst)), not checked by a
  tool, the proofs assume `scan_mode` and `scan_enable` at 0, and they run
  outside CI.
- S11 is not one uninterrupted clean build of one commit: it continued in the
  same clone across two repair-stage fixes ([Release 1.1 ECO runs](runs/eco1.rst)).
  S12 is, and it rebuilt S11's two databases byte for byte.
- Release 1.0's post-route repair stage (`flow/eco.tcl`, `make eco`) is still
  outside the chain to `final.odb`, which needed no repair.
- The hand-off SDC refers the port budgets to one register of each clock
  (`flow/handoff_references.txt`): a clock tree change of over 20 ps there
  stops `make handoff` until `make handoff-references` picks again.

## Using it

The tools are the machine's: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3, the IHP
SG13G2 kit (`$PDK_ROOT`), and the `signoff` command, the project's sign-off
tool, which the project needs. Only its verdict `SIGNOFF PASS` is signed off.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing, ending with a line `N passed, N failed`; `.ci/run` calls it |
| `make signoff` | rebuilds release 1.0, the release 1.1 ECO, the 150 MHz grade, release 1.3 and releases 1.4 and 1.5 from a clean checkout to GDS with their hand-off views, runs the six sign-off configurations with `--record`, writes the hand-off guides from their reports, and runs the project's own scripts on the six databases; a script that `signoff/pending` lists is reported as open |
| `make signoff-release` | the six configurations with `--release` over the build that `make signoff` left |
| `make repair-flow`, `make lp-repair-flow`, `make repair-signoff`, `make lp-repair-signoff`, `make signoff-repair` | release 1.4 (8 threads) and release 1.5 (6 threads) from their sources to GDS; their sign-off with `--record` over the built databases; both from a clean checkout with the databases that their frozen tables read, their sign-off, hand-off views and project scripts |
| `make repair-bench`, `make lp-repair-bench`, `make repair-unit-test` | the benches of releases 1.4 and 1.5; the reset capture bench on both repaired crossings and on releases 1.1 and 1.3, where it must fail, and the crossing unit bench on the repaired RTL |
| `make lp-bank-power`, `make lp-repair-bank-power` | the workload power of release 1.3 or 1.5 with each bank port's enables as one net, from a sign-off run's power check, against the 88.0 mW ceiling |
| `make lp-flow`, `make lp-handoff`, `make lp-bench`, `make lp-unit-test`, `make lp-proofs` | release 1.3 from its sources to GDS at 6 threads; its hand-off views; its bench (release 1.2's); the unit benches of its changed units beside their release 1.2 forms; the equivalence proofs of those units with their failing demonstrations (about 90 s) |
| `make eco-flow`, `make eco-handoff`, `make eco-bench` | the release 1.1 ECO from release 1.0's final database to GDS; its hand-off views; `signoff run signoff/rcor_eco1.toml --only lock,design,bench` on the patched sources |
| `make f150-flow`, `make f150-handoff`, `make f150-bench`, `make f150-unit-test`, `make f150-tied-gates`, `make f150-tied-gates-fail` | the 150 MHz grade from its sources to GDS at 6 threads; its hand-off views; its bench (`signoff run signoff/rcor_f150.toml --only lock,design,bench`); its unit benches; the check for gates with tied inputs on the grade's netlist, and on release 1.0's, where it must fail |
| `make mutant-proofs`, `make mutant-proofs-eco1`, `make mutant-proofs-f150`, `make mutant-proofs-repair`, `make mutant-proofs-lp-repair` | the equivalence proofs of the surviving mutants on the RTL of release 1.0, 1.1, 1.2, 1.4 or 1.5 (`tests/formal`, about 6 to 9 minutes each, outside CI); `make mutant-proofs-fail`, `make mutant-proofs-f150-fail`, `make mutant-proofs-repair-fail`, `make mutant-proofs-repair-alive-fail` and `make mutant-proofs-lp-repair-fail` must end in failure |
| `make mutant-proofs-lp-repair-survivors`, `make mutant-proofs-lp-repair-survivors-fail` | the proofs of release 1.5's own survivors 15 and 110 (`tests/formal/repair`, about 5 minutes, outside CI); the second must show counterexamples on their visible forms |

`make ci` runs the model tests, the unit benches of the lane, crossing and
peak tracker, the pass-latency probe, `signoff run --only
lock,design,bench,coverage,mutants`, the release 1.1 bench and the grade's
bench (as `make eco-bench` and `make f150-bench`) and its unit benches,
release 1.3's bench, unit benches and unit proofs, the benches of releases
1.4 and 1.5 and the reset capture bench (`make repair-unit-test`), the
flow through detailed placement and scan stitching (it fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the floorplan, slice and scan check with its
spoiled-database demonstration, `signoff run --early` on the placed database,
and the four-state Icarus simulation with its cut-reset demonstration. Each
project check is also shown to fail on a bad input there, and every check
runs even after one fails. On a clean clone with an empty HOME, `.ci/run`
ended with `14 passed, 0 failed` in 14 minutes 55 seconds for commit 139c71a,
alone on the machine, in 25 minutes 12 seconds for commit d5a9096, beside
another make job, and in 19 minutes 0 seconds for commit dd7c579, beside the
release build S13; for commit ec3407a, with the three checks of releases 1.4
and 1.5 added, it ended with `17 passed, 0 failed` in 27 minutes 44 seconds,
beside two sign-off runs and a flow, and for commit b5c4cba in 25 minutes 58
seconds, alone on the machine, with the checks one after another. The checks
now run in three lanes side by side (the flow through placement, the unit
benches, and the rest), and for commit 768e06d `.ci/run` ended with
`17 passed, 0 failed` in 16 minutes 37 seconds, beside a layout flow and two
sign-off runs; each check prints its own time.

Records: `runs/` (run table and records, [Run history](runs/history.rst),
`runs/signoff.csv`, S12's check lines in `runs/s12/`, S13's in `runs/s13/` and those of runs R5 and Q3 in `runs/repair/`, mutant proof verdicts in
`runs/formal/`, layout pictures), `handoff/` (each release's views, manifest
and guide; 1.1's in `handoff/1.1` and so on to 1.5's in `handoff/1.5`) and `doc/` (plan
with the specification, interface, design review, integration notes, release
notes, the grades' design notes). Other make targets, the stage signatures
and the other folders: [Cavite-RCOR release notes](doc/release_notes.rst),
Rebuilding.

# Cavite-RCOR

Cavite-RCOR is the two-dimensional Rayleigh correlator of an OFDR strain
interrogator, in IHP SG13G2 at 133 MHz. For each pair of tiles (64 spectral
bins by 16 fiber segments of complex Q1.15 samples, one from the measurement
scan and one from the stored reference) it takes both 2D FFTs, multiplies the
measurement spectrum by the conjugate of the reference spectrum, transforms
the product back and reports the correlation peak, with 8 fractional bits on
each axis, as one 64-bit result word. The block is one flat level, `rcor`,
with 37,180 logic cells and eight 256x32 two-port SRAMs.

![Routed rcor: the eight SRAMs in two rows along the long edges, the engine between them](runs/layout.png)

Routed layout of run S10, drawn from its GDS by `scripts/layout_png.py`.

**Signed off, release 1.0.** Run S10 is the release run of commit 6a9d2af,
tagged `v1.0`. In a clean clone with an empty build folder, `make signoff`
rebuilt everything from synthesis to GDS and the hand-off views (22 minutes
to GDS on 8 threads); its sign-off step stopped at once, because it had been
given `--release` beside `--record`, which the sign-off command refuses. A
second `make signoff` in the same clone rebuilt nothing, since every stage's
inputs were unchanged, and ran `signoff run signoff/rcor.toml --record`:
SIGNOFF PASS (30 passed; not applicable: frozen, levels, faults, and record, which that run writes), with the slice check, the project's measures, the
pass-latency probe, the four-state simulation and the scan shift simulation
passing. `signoff run signoff/rcor.toml --release` on the same build also
ended with SIGNOFF PASS (31 passed; not applicable: frozen, levels, faults),
so nothing is open. Its `rebuilt` check found the committed hand-off views
equal to the ones S10 built, and its `lock` check passed. `signoff/pending`
is empty. The figures below are S10's unless a row names another source; the
record `runs/signoff.csv` is S10's. This README is current at the commit that
records S10.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.23 ns uncertainty | 7.518 ns | +0.328 ns (worst: a lane's byte product, `g_lane[0].u_lane/twiddle_re_q[11]` to `half_rr_high_q[18]`) | S10 |
| clk_cfg setup | 20 ns | met, +5.5 ns or more | S03 |
| Hold, every corner and mode | 0 ns | +0.006 ns (fast corner, port `meas_data[0]`), +0.029 ns (typical), +0.067 ns (slow) | S10 |
| Slew, capacitance, fanout (library limits) | 2.5 ns, 300 fF, 8 at slow | 0 pins over at any corner | S10 |
| Clock slew at the typical corner | 150 ps | 128 ps worst | S10 |
| Cycles from first sample to result | at most 9,800 | 9,426 | S10, bench `workload` |
| Read address to bank write | at most 12 cycles | 11 | S10, `scripts/latency.sh` |
| Logic cells | about 31,000 (ceiling 62,000) | 37,180 at synthesis with `LANES` = 2; 51,290 placed cells after repair, without fill | S10 |
| Outline | 4:1 die at 52% starting utilization; die area at most 2,530,000 um2 | die 3,175.20 x 793.80 um (4.0000:1, 2,520,474 um2), core 3,156.00 x 778.68 um | S10 |
| Utilization | (no limit) | 0.448 of the core less the SRAMs and their halos; 0.611 over the whole core | S10, `make measures` |
| Layers | Metal1 to TopMetal1 | no shape above TopMetal1 | S10 |
| Static IR drop | 3% per rail | 0.16% VSS, 0.16% VDD | S10 |
| Power on the workload | (no limit) | 68.4 mW at the typical corner | S10 |
| DRC, LVS | clean | 862 KLayout rules, no marker; LVS match (136,370 instances, 51,894 nets, 231 ports) | S10 |
| Scan | four chains within 10% | four chains of 1,043 to 1,044 flops, two lockup latches; shift simulation passes on the final netlist | S10 |
| Slice placement | two rows, bit order | holds: 2,106 registers in 158 slices, none more than two rows off | S10, `make slice-check` |
| SRAM clock lead over the slice registers | about 0.9 ns (plan) | 0.86 to 1.32 ns at slow, 0.38 to 0.56 ns at fast | S10, `make measures` |
| Clock insertion, clk_core registers | (no limit) | mean 2.36 ns slow, 1.02 ns fast; spread 1.06 ns slow, including the useful skew of 207 registers | S10, `make measures` |
| Coverage | 90% of lines and branches | 99.77% and 99.70% | S10 |
| Mutants | 85% (26 of 30), 70% in control | 27 of 30, 16 of 20 | S10 |
| Hand-off views | rebuilt views equal the committed ones | LEF and both SDC views byte for byte, three Liberty views within sign-off's tolerance | S10 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), review
table (`doc/design_review.rst`), integration notes (`doc/integration.rst`)
and release notes (`doc/release_notes.rst`); the bit-exact model and vector
sets; the RTL at full size; the bench (eight runs); the flow from synthesis
to GDS with its own stages, each restarted by the content of its inputs and
repeating exactly at a fixed thread count (S08 and S09); the whole sign-off
and the release bars (S10); the hand-off views in `handoff/` (LEF, Liberty at
three corners, one stand-alone SDC for each mode), made by `make handoff`
from S08's build and equal to S10's; the project's own scripts (floorplan and
slice check, measures, four-state and scan shift simulations, pass latency,
clock report) and the CI.

Open, none of them a failing check:

- The post-route ECO stage (`flow/eco.tcl`, `make eco`) converges: on run
  T01's routed database it cleared all 80 slews and 7 capacitances over the
  library limits, took setup from -0.694 to -0.150 ns and hold from -0.030 to
  +0.041 ns, and left no routing violation, in 24 minutes. It is not in the
  chain to `final.odb`, which needed no repair after routing in S10.
- Survivors among the mutants (3, 23 and 30 over all modules; 97, 99, 107 and
  110 in control logic) are judged invisible at the ports by reasoning only;
  `tb/README.rst` gives each argument.
- The fast-corner hold slack of S10 is 6 ps, on the path from port
  `meas_data[0]`, so it rests on the 0 ns minimum of the north stream budget.
- The hand-off SDC names a register of each clock as the reference of the
  port budgets (`flow/handoff_references.txt`). A change that moves the clock
  tree by more than 20 ps at that register stops `make handoff` until
  `make handoff-references` picks again.

The RTL changed after its freeze at commit 34448fe once, for the reason
that run T01's report gave (one clock gate per crossbar bank, commit
b79cfec); the outline was not recomputed, since the cell area barely moved.

## Using it

The tools are the machine's: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3, the IHP
SG13G2 kit (`$PDK_ROOT`), and the `signoff` command, which is the project's
sign-off and which the project needs.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing, ending with a line `N passed, N failed`; `.ci/run` calls it |
| `make signoff` | rebuilds everything from a clean checkout to GDS and the hand-off views, runs `signoff run signoff/rcor.toml --record` and the project's own scripts |
| `make signoff-release` | `signoff run signoff/rcor.toml --release` over the build that `make signoff` left |
| `make flow-place`, `make flow-route` | the flow through placement, and through GDS |
| `make handoff`, `make handoff-commit` | the hand-off views from the routed build, and their copy into `handoff/` |
| `make handoff-references` | picks the register of each clock that the hand-off SDC refers its port budgets to |
| `make measures`, `make slice-check` | the project's utilization, clock and SRAM-lead measures, and the slice, scan and outline check, on the routed database |
| `make eco` | the post-route repair on extracted wires (not in the chain to `final.odb`) |
| `python3 model/test_model.py` | the model's own tests |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`make ci` runs the model tests, the unit benches of the lane, crossing and
peak tracker, the pass-latency probe, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through detailed placement and
scan stitching (it fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the floorplan,
slice and scan check with its spoiled-database demonstration, `signoff run
--early` on the placed database, and the four-state Icarus simulation with
its cut-reset demonstration. Each project check is also shown to fail on a
bad input there. Every check runs even after one fails.

Each flow stage depends on a signature of its inputs' content and settings
(`scripts/stamp.sh`), so a fresh checkout over a kept build folder reruns
nothing, and a changed stage script reruns that stage and those after it.
`THREADS` (8 by default) is part of every signature, because the results
repeat exactly only at a fixed thread count. At 8 threads, three clean
builds (S08, S09, S10) gave the same routed database byte for byte.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan (the specification, floorplan and clocking), interface, design review, integration notes, release notes |
| `model/` | bit-exact reference model, its tests, the vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench and its survivor notes |
| `tests/` | vector sets (`cases/`), unit benches, four-state, scan and latency benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the project's Tcl stages |
| `scripts/` | checks, reports and pictures |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `handoff/` | generated hand-off views of the signed-off run, with their manifest |
| `runs/` | run table and records, the sign-off figures (`signoff.csv`) |

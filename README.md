# Cavite-RCOR

Cavite-RCOR is the two-dimensional Rayleigh correlator of an OFDR strain
interrogator, in IHP SG13G2 at 133 MHz, with a 150 MHz grade that drops into
the same slot. For each pair of tiles (64 spectral
bins by 16 fiber segments of complex Q1.15 samples, one from the measurement
scan and one from the stored reference) it takes both 2D FFTs, multiplies the
measurement spectrum by the conjugate of the reference spectrum, transforms
the product back and reports the correlation peak, with 8 fractional bits on
each axis, as one 64-bit result word. The block is one flat level, `rcor`,
with 37,180 logic cells (41,208 in the 150 MHz grade) and eight 256x32
two-port SRAMs.

![Routed rcor, 150 MHz grade: the eight SRAMs in two rows along the long edges, the engine between them](runs/layout_f150.png)

Routed layout of release 1.2, the 150 MHz grade (run S12), drawn from its
GDS by `scripts/layout_png.py`; release 1.1's (run S11) is
`runs/layout.png`.

**Signed off: releases 1.0, 1.1 and 1.2 (the 150 MHz grade).** Each release
is named by its commit; the repository keeps no tags.

| Release | Commit | Release run | Configuration | Change |
|---|---|---|---|---|
| 1.2 | 7dbf281 | S12 | `signoff/rcor_f150.toml` | a 150 MHz grade of release 1.1's function on the same die and pins, built anew from synthesis |
| 1.1 | df00da7 | S11 | `signoff/rcor_eco1.toml` | a CLEAR restarts SAT_COUNT, FRAME_COUNT, PAIRS and the sticky flags from the events of its own core cycle; an ECO on 1.0's routed database |
| 1.0 | 6a9d2af | S10 | `signoff/rcor.toml` | first release |

Run S12 is one uninterrupted `make signoff` of commit 7dbf281 in a clean
clone with an empty build folder and an empty HOME, with nothing pulled in.
It rebuilt release 1.0 from synthesis to GDS (routed database SHA-256
887c48e9…, S11's byte for byte), the release 1.1 ECO (fad75631…, S11's) and
the 150 MHz grade from synthesis (c60563f5…, the same bytes as its
development run A8), and ended with `SIGNOFF PASS rcor: 30 passed` (not
applicable: frozen, levels, faults, record), `SIGNOFF PASS rcor_eco1: 32
passed` (not applicable: levels, record) and `SIGNOFF PASS rcor_f150: 31
passed` (not applicable: levels, faults, record, which the run writes with
`--record`). The slice check, measures, pass latency, four-state and scan
shift simulations passed on all three databases, and on the grade the
tied-input check and its failing demonstration on release 1.0's netlist.
`make signoff-release` over the same build then gave `SIGNOFF PASS rcor: 31 passed` (not applicable: frozen, levels, faults), `SIGNOFF PASS rcor_eco1: 33 passed` (not applicable: levels) and `SIGNOFF PASS rcor_f150: 32 passed` (not applicable: levels, faults), each with its record check passing 16 of 16 figures against `runs/signoff.csv` and its rebuilt check finding the committed views equal to the built ones, so nothing of releases 1.0, 1.1 and 1.2 is open. `make signoff` took 2 hours 3 minutes and `make signoff-release` 15 minutes. The grade's rows of `runs/signoff.csv` and the rewritten hand-off manifests and guides are those that S12 wrote; check lines of its six sign-off runs are in `runs/s12/`. The figures below are S12's; those of releases 1.0 and
1.1 equal S11's, whose run and its history are in Release 1.1 ECO runs
(`runs/eco1.rst`).

## Targets and results

Release 1.1's ECO has its own targets, set from the count of its cones
before the first physical run (`signoff/rcor_eco1.toml`):

| ECO target | Goal | Release 1.1, S11 |
|---|---|---|
| Cells added | at most 140 (125 copied, up to 15 repair cells) | 136 (125 copied, 6 fanout and 5 hold buffers) |
| Cells removed | at most 105 | 95 |
| Frozen cells moved or resized | none | none |
| Nets routed again | at most 400 | 361 |
| Setup, slow corner | at least +0.303 ns (S10 less 25 ps) | +0.327 ns |
| Hold, each corner and mode | no worse than S10 (+0.0057 fast, +0.0293 typical, +0.0674 slow) | +0.0251 fast, +0.0705 typical, +0.1245 slow |

The specification's limits, for the three builds:

| Target | Limit | Release 1.2, 150 MHz grade (S12) | Release 1.1 (S11, S12) | Release 1.0 (S10, S11, S12) |
|---|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.23 ns uncertainty | 7.518 ns (6.666 ns for the grade) | +0.109 ns (`u_crossbar_east/g_bank[0].data_route_q[2]` to `u_peak/capture_data_q[0]`) | +0.327 ns (the same lane path as 1.0) | +0.328 ns (a lane's byte product, `g_lane[0].u_lane/twiddle_re_q[11]` to `half_rr_high_q[18]`) |
| Hold, every corner and mode | 0 ns | +0.037 ns fast (port `meas_data[31]`), +0.092 ns typical, +0.149 ns slow | +0.025 ns fast, +0.070 ns typical, +0.125 ns slow | +0.006 ns fast (port `meas_data[0]`), +0.029 ns typical, +0.067 ns slow |
| Slew, capacitance, fanout (library limits) | 2.5 ns, 300 fF, 8 at slow | 0 pins over | 0 pins over | 0 pins over |
| Clock slew at the typical corner | 150 ps | 79 ps; port skew 0.202 ns at slow (at most 0.5) | 128 ps | 128 ps |
| Cycles from first sample to result | at most 9,800 | 9,438 (bench `workload`) | 9,426 (bench `workload`) | 9,426 |
| Read address to bank write | at most 12 cycles | 12 (`scripts/latency.sh` on the grade's sources) | 11 (`scripts/latency.sh`) | 11 |
| Logic cells | about 31,000 (ceiling 62,000) | 41,208 at synthesis; 59,177 placed cells without fill | 37,221 at synthesis; 51,331 placed cells without fill | 37,180 at synthesis; 51,290 placed cells without fill |
| Outline | 4:1 die, at most 2,530,000 um2 | release 1.1's die and pins (frozen check, 4 of 4 items) | die 3,175.20 x 793.80 um, as 1.0 | die 3,175.20 x 793.80 um (4.0000:1, 2,520,474 um2) |
| Static IR drop | 3% per rail | 0.29% | 0.16% | 0.16% |
| Power on the workload, typical corner | (no limit) | 95.7 mW at 150 MHz | 68.4 mW at 133 MHz | 68.4 mW at 133 MHz |
| DRC, LVS | clean | 862 KLayout rules clean; LVS match (137,941 instances, 59,778 nets, 231 ports) | 862 KLayout rules clean; LVS match (136,392 instances, 51,935 nets, 231 ports) | 862 rules clean; LVS match (136,370 instances) |
| Scan | four chains within 10% | four chains of 1,232 to 1,233 flops; shift simulation passes on the final netlist | four chains of 1,043 to 1,044 flops; shift simulation passes on the final netlist | the same |
| Slice placement | two rows, bit order | holds (`make f150-slice-check`) | holds (`make eco-slice-check`) | holds (`make slice-check`) |
| Coverage | 90% of lines and branches | 99.78% and 99.71% | 99.77% and 99.70% | 99.77% and 99.70% |
| Mutants | 85% (26 of 30), 70% in control | 29 of 30, 16 of 20 | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 |
| Hand-off views | rebuilt views equal the committed ones | `handoff/1.2` rebuilt byte for byte (LEF, SDC) and entry for entry (Liberty) | `handoff/1.1` rebuilt byte for byte | `handoff/` rebuilt byte for byte |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, which state
both releases' CLEAR rules), review table (`doc/design_review.rst`),
integration notes (`doc/integration.rst`) and release notes
(`doc/release_notes.rst`); the bit-exact model and vector sets; the RTL at
full size; the bench (eight runs for 1.0, nine for 1.1 with `+test=clear`,
which fails on 1.0's counters as the sign-off command's fault check shows);
the flow from synthesis to GDS with its own stages, each restarted by the
content of its inputs and repeating exactly at a fixed thread count; the
release 1.1 ECO (`eco/README.rst`, `runs/eco1.rst`); the three sign-offs;
the hand-off views of the three releases; the project's own scripts and the
CI. For the 150 MHz grade (release 1.2): its design note
(`doc/grade_150.rst`, with release 1.1 timed at 6.666 ns), its RTL patch and
bench patch (ten runs, with `+test=stop_first`), its review
(`doc/design_review.rst`), its flow to GDS with the tied-input fix at
synthesis and the repair stage inside the chain, its sign-off configuration
with the frozen footprint of release 1.1, its hand-off views and its unit
benches in CI. GDS and hand-off SPEF views are written without a time of
writing, for all three builds: the grade's hand-off sums, GDS and SPEF
included, are the same for its development build A8 and for S12, and S12
rewrote the manifests of releases 1.0 and 1.1 with their new hashes.

Open:

- Release 1.2's setup margin is +0.109 ns, on one crossbar-to-peak path
  whose capture clock arrives 0.54 ns ahead of its launch. A trial (run A9,
  not committed) with the peak tracker's power sum in carry-save form read
  +0.234 ns after its first post-route repair round, but was not finished.
- The grade starts at 55.1% utilization on the 133 MHz die (its floorplan
  check's window is 52% to 56%), 66.5% after routing.

- Mutants 3, 23, 30, 97, 99, 107 and 110 survive the sign-off command's
  draw for releases 1.0 and 1.1, and 3, 97, 99, 106 and 109 (the same
  changes but 23 and 30, which it catches) for release 1.2. `make
  mutant-proofs`, `make mutant-proofs-eco1` and `make mutant-proofs-f150`
  (`tests/formal`) prove each invisible at the ports block by block on each
  release's own RTL, on Z3 or ABC pdr: 18, 18 and 16 proofs passed in runs
  F01 to F03 of commit 3efb98e (`runs/formal.rst`), and the grade's proofs
  fail with release 1.1's lane stages (F05). Before that commit the sequencer
  miters did not elaborate on release 1.1's RTL and the runner stopped on
  the grade's, so those releases' survivors had no proof on their own RTL.
  The joining of the block proofs at the ports is argued in
  `tests/formal/README.rst`, not checked by a tool, and the proofs assume
  `scan_mode` and `scan_enable` at 0. They run outside CI.
- Release 1.0's fast-corner hold is +0.006 ns on the path from port
  `meas_data[0]`; release 1.1 has a delay cell there (+0.025 ns).
- S11 is not one uninterrupted clean build of one commit: it continued in the
  same clone across two repair-stage fixes (`runs/eco1.rst`). S12 is, and it
  rebuilt S11's two databases byte for byte.
- Release 1.0's post-route repair stage (`flow/eco.tcl`, `make eco`) is still
  outside the chain to `final.odb`, which needed no repair.
- The hand-off SDC names a register of each clock as the reference of the
  port budgets (`flow/handoff_references.txt`); a change that moves the
  clock tree by more than 20 ps there stops `make handoff` until
  `make handoff-references` picks again.

## Using it

The tools are the machine's: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3, the IHP
SG13G2 kit (`$PDK_ROOT`), and the `signoff` command, which is the project's
sign-off and which the project needs.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing, ending with a line `N passed, N failed`; `.ci/run` calls it |
| `make signoff` | rebuilds release 1.0, the release 1.1 ECO and the 150 MHz grade from a clean checkout to GDS with their hand-off views, runs the three sign-off configurations with `--record`, writes the hand-off guides from their reports, and runs the project's own scripts on the three databases |
| `make signoff-release` | the three configurations with `--release` over the build that `make signoff` left |
| `make eco-flow`, `make eco-handoff` | the release 1.1 ECO from release 1.0's final database to GDS, and its hand-off views |
| `make eco-bench` | `signoff run signoff/rcor_eco1.toml --only lock,design,bench` on the patched sources |
| `make f150-flow`, `make f150-handoff` | the 150 MHz grade from its sources to GDS at 6 threads, and its hand-off views |
| `make f150-bench`, `make f150-unit-test` | the grade's bench (`signoff run signoff/rcor_f150.toml --only lock,design,bench`) and its unit benches |
| `make f150-tied-gates`, `make f150-tied-gates-fail` | the check for gates with tied inputs on the grade's netlist, and on release 1.0's, where it must fail |
| `make flow-place`, `make flow-route` | the flow through placement, and through GDS |
| `make handoff`, `make handoff-commit` | the hand-off views from the routed build, and their copy into `handoff/` |
| `make handoff-references` | picks the register of each clock that the hand-off SDC refers its port budgets to |
| `make measures`, `make slice-check` | the project's utilization, clock and SRAM-lead measures, and the slice, scan and outline check, on the routed database |
| `make mutant-proofs`, `make mutant-proofs-eco1`, `make mutant-proofs-f150` | the equivalence proofs of the surviving mutants on the RTL of release 1.0, 1.1 or 1.2 (about 6 minutes each, outside CI); `make mutant-proofs-fail` and `make mutant-proofs-f150-fail` must end in failure |
| `make eco` | release 1.0's post-route repair on extracted wires (not in the chain to `final.odb`, and not the release 1.1 ECO) |
| `python3 model/test_model.py` | the model's own tests |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`make ci` runs the model tests, the unit benches of the lane, crossing and
peak tracker, the pass-latency probe, `signoff run --only
lock,design,bench,coverage,mutants`, the release 1.1 bench
(`signoff run signoff/rcor_eco1.toml --only lock,design,bench`), the 150 MHz
grade's bench (`signoff run signoff/rcor_f150.toml --only lock,design,bench`)
and its unit benches, the flow through detailed placement and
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
builds (S08, S09, S10) gave the same routed database byte for byte. The
150 MHz grade is pinned at 6 threads (`F150_THREADS`), so that it runs beside
release 1.0's flow on 14 of the machine's 15 cores.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan (the specification, floorplan and clocking), interface, design review, integration notes, release notes, the 150 MHz grade's design note |
| `eco/` | release 1.1's change as patches to the frozen sources, its register list and fault, and its guide |
| `f150/` | the 150 MHz grade's RTL and bench patches on release 1.1's sources, and its extra bench run |
| `model/` | bit-exact reference model, its tests, the vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench and its survivor notes |
| `tests/` | vector sets (`cases/`), unit benches, four-state, scan and latency benches |
| `constraints/` | SDC for the `func` and `shift` modes; `constraints/f150/` the grade's functional SDC |
| `flow/` | synthesis settings and the project's Tcl stages; `flow/eco1/` the release 1.1 ECO stages; `flow/f150/` the grade's settings, pins, global placement and repair stage |
| `scripts/` | checks, reports and pictures |
| `signoff/` | sign-off configurations of the three releases, the specification's limits of both grades, pending items |
| `handoff/` | generated hand-off views of release 1.0, of release 1.1 in `handoff/1.1` and of release 1.2 in `handoff/1.2`, each with its manifest and guide |
| `runs/` | run table and records, the sign-off figures (`signoff.csv`), layout pictures of releases 1.1 and 1.2, the check lines of release run S12's sign-off runs (`runs/s12/`) and the verdicts of the mutant proof runs (`runs/formal/`) |

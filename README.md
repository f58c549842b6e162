# Cavite-RCOR

Cavite-RCOR is the two-dimensional Rayleigh correlator of an OFDR strain
interrogator, in IHP SG13G2 at 133 MHz. For each pair of tiles (64 spectral
bins by 16 fiber segments of complex Q1.15 samples, one from the measurement
scan and one from the stored reference) it takes both 2D FFTs, multiplies the
measurement spectrum by the conjugate of the reference spectrum, transforms
the product back and reports the correlation peak, with 8 fractional bits on
each axis, as one 64-bit result word. The block is one flat level, `rcor`,
with 37,300 logic cells and eight 256x32 two-port SRAMs.

![Routed rcor: the eight SRAMs in two rows along the long edges, the engine between them](runs/layout.png)

Routed layout of run S01, drawn from its GDS by `scripts/layout_png.py`.

**The design is not signed off.** Two whole sign-off runs (S01, and S02 on
the same layout with the corrected constraints) have been made on the routed,
scanned and clock-treed design with its GDS. DRC, LVS, IR drop, equivalence,
gate simulation, crossings, the constraint checks, the bench, coverage and
mutants pass; setup and hold timing at the slow corner, slews, capacitances,
one clock pin's slew and the scan inputs' port buffers fail, and each stands
in `signoff/pending` with its figure. Figures are as of commit 66a76fc's
constraints on S01's layout; the README is current at the commit that
records S02.

## Targets and results

Figures come from the runs named; `runs/runs.rst` gives each run's commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core at the slow corner, 5% OCV, 0.23 ns uncertainty | 7.518 ns | setup slack -1.109 ns after routing, extracted (open) | S01 |
| clk_cfg | 20 ns | met (the worst paths are clk_core's) | S01 |
| Hold, every corner | 0 ns | -0.012 ns at the slow corner on 7 SRAM inputs (open); +0.014 ns fast | S01 |
| Trial bar: placed WNS | at least -0.376 ns | +0.11 ns (P03), -0.28 ns (P02) | P03 |
| Cycles from first sample to result | at most 9,800 | 9,426 | S01, bench `workload` |
| Read address to bank write | at most 12 cycles | 11 | `scripts/latency.sh` |
| Logic cells | about 31,000 (ceiling 62,000) | 37,307 with `LANES` = 2 | S01 |
| Outline | 4:1 at 52% starting utilization | core 3,121.44 x 786.24 um, die 3,140.64 x 801.36 um (2.517 mm2) | S01 |
| Layers | Metal1 to TopMetal1 | no shape above TopMetal1 | S01 |
| Static IR drop | 3% per rail | 0.19% VDD, 0.15% VSS | S01 |
| DRC, LVS | clean | 0 markers, LVS match | S01, S02 |
| Scan | four chains within 10% | four chains of 1,041 to 1,042 flops, two lockup latches; the shift simulation passes on S01's final netlist | S01, `scripts/scan_shift.sh` |
| Slice placement | two rows, bit order | holds on S01's routed database: 2,106 registers, 158 slices | S01, `make slice-check` |
| Coverage | 90% of lines and branches | 99.77% and 99.69% | S01 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | S01 |
| Power on the workload | (no limit) | 69.2 mW at the typical corner | S01 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and review
table (`doc/design_review.rst`), the bit-exact model and vector sets, the RTL
at full size, the bench (eight runs), the flow from synthesis to GDS with its
own stages, one whole sign-off run, the project's own scripts (floorplan and
slice check, four-state simulation, scan shift simulation, pass latency,
clock report) and the CI.

Open, each in `signoff/pending` with its figure: setup at the slow corner
(-1.109 ns), hold at the slow corner on seven SRAM inputs (-0.012 ns), 75
slews and 4 capacitances at the slow corner, one clock pin's slew at the
typical corner and the scan inputs' port buffers. The SDC items that S01
found passed in S02. The ECO stage
(`flow/eco.tcl`, repair on the extracted wires, runs E01 to E03) repairs, but
its incremental routing has not yet completed: it stopped on DRT-1010 at
off-grid pins, and then did not converge. It is not in the chain to
`final.odb`; making it route is the next step. The crossbar clock-gate
enables may need a registered enable in the RTL, which would end the freeze
for a reason that run S01 gives.

RTL freeze is declared at commit 34448fe: the RTL has not changed since, and
any change needs a reason from a report, a review or a failing test. The
outline was computed from the cell area at freeze (52% starting utilization,
4:1) and is the one above.

## Using it

The tools are the machine's: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3, the IHP
SG13G2 kit (`$PDK_ROOT`), and the `signoff` command, which is the project's
sign-off and which the project needs.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing; `.ci/run` calls it |
| `make signoff` | rebuilds everything from a clean checkout to GDS, runs `signoff run signoff/rcor.toml` and the project's own scripts |
| `make flow-place`, `make flow-route` | the flow through placement, and through GDS |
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
bad input there.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan (the specification, floorplan and clocking), interface, design review |
| `model/` | bit-exact reference model, its tests, the vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench and its survivor notes |
| `tests/` | vector sets (`cases/`), unit benches, four-state, scan and latency benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the project's Tcl stages |
| `scripts/` | checks, reports and pictures |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `runs/` | run table and records |

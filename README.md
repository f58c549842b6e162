# Cavite-RCOR

Cavite-RCOR is the two-dimensional Rayleigh correlator of an OFDR strain
interrogator, in IHP SG13G2 at 133 MHz. For each pair of tiles (64 spectral
bins by 16 fiber segments of complex Q1.15 samples, one from the measurement
scan and one from the stored reference) it takes both 2D FFTs, multiplies the
measurement spectrum by the conjugate of the reference spectrum, transforms
the product back and reports the correlation peak, with 8 fractional bits on
each axis, as one 64-bit result word. The block is one flat level, `rcor`,
with 34,000 logic cells and eight 256x32 two-port SRAMs.

![Placed rcor, cells coloured by unit: lanes red and orange, crossbars blue, peak tracker green, sequencer purple, SRAMs yellow](runs/place.png)

Placement of run P02 (commit 8e19245), drawn by `scripts/placement_png.py`.

## Targets and results

Figures come from the runs named, on the commit named. The design is not
signed off: it has been placed but not yet taken through the clock tree,
routing and a whole sign-off run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core period at the slow corner, 5% OCV, 0.23 ns uncertainty | 7.518 ns | WNS -0.28 ns after placement, ideal clocks (trial bar: -0.376 ns) | P02, 8e19245 |
| clk_cfg period | 20 ns | met after placement | P02 |
| Hold, fast corner | 0 ns | not measured (no clock tree yet) | |
| Cycles from first sample to result | at most 9,800 | 9,414 | bench `workload`, signoff `--only bench` |
| Read address to bank write | at most 12 cycles | 10 by design (plan, Lane pipeline); no measuring script yet | |
| Logic cells | about 31,000 (ceiling 62,000) | 34,093, `LANES` = 2 | P02 |
| Outline | 4:1 at 52% starting utilization | core 3,064.32 x 771.12 um, 52.0% at the floorplan | P02 |
| Layers | Metal1 to TopMetal1 | routing set to Metal2 to TopMetal1; not routed yet | P02 |
| Static IR drop | 3% per rail | not analysed | |
| Scan | four chains within 10% | flops replaced; chains not stitched | P02 |
| Line and branch coverage | 90% | 99.8% and 99.7% | signoff `--only coverage` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the bit-exact model and its vector sets, the
RTL of every unit at full size, the self-checking bench (eight runs, passing
under sign-off with `tile_cycles` 9,414), and the flow through detailed
placement on the designed floorplan with placed slow-corner timing inside 5%
of the period.

Open: scan stitching, clock trees with the SRAM clocks brought ahead of their
slice registers, routing, GDS, the whole sign-off run, the slice check after
routing, the latency script, IR drop, and RTL freeze. The last 0.28 ns of
setup sits in the lanes' multiply stage. See `runs/runs.rst` for the run
table.

## Using it

The tools are the machine's: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3, the IHP
SG13G2 kit (`$PDK_ROOT`), and the `signoff` command, which is the project's
sign-off and which the project needs.

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing (below); `.ci/run` calls it |
| `python3 model/test_model.py` | the model's own tests |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `make flow-place` | synthesis through detailed placement, with the floorplan check |
| `signoff run signoff/rcor.toml --only lock,design,bench` | the bench under sign-off |

`make ci` runs the model tests, the unit benches of the lane, crossing and
peak tracker, `signoff run --only lock,design,bench,coverage,mutants`, the
flow through detailed placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the floorplan and scan check and its spoiled-database demonstration,
`signoff run --early` on the placed database, and the four-state Icarus
simulation with its cut-reset demonstration.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | plan (the specification, floorplan and clocking), interface, design review |
| `model/` | bit-exact reference model, its tests, the vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench |
| `tests/` | vector sets (`cases/`), unit benches, the four-state bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the project's Tcl stages |
| `scripts/` | cell count, outline, floorplan check, four-state run, pictures |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and records |

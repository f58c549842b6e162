Cavite-RCOR release notes
=========================

Cavite-RCOR (``rcor``) is the two-dimensional Rayleigh correlator of an OFDR
strain interrogator, built as one flat hard block in IHP SG13G2 for 133 MHz, and in a 150 MHz
grade (release 1.2) with a lower-power form of it (release 1.3). Releases 1.4 and 1.5 repair
three faults at the ports of releases 1.1 and 1.3.
For each pair of tiles, one from the measurement scan and one from the stored
reference, each 64 spectral bins by 16 fiber segments of complex Q1.15
samples, it takes both 2D FFTs, multiplies the measurement spectrum by the
conjugate of the reference spectrum, transforms the product back and reports
the correlation peak as one 64-bit result word with 8 fractional bits on
each axis. The block holds 37,180 logic cells at synthesis (41,208 in the 150 MHz grade) and eight 256x32
two-port SRAMs in a die of 3,175.20 x 793.80 um. How you place and connect
it is described in the integration notes (Cavite-RCOR integration).

Each release is named by the commit that its release run was built from. The
repository keeps no tags.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Sign-off configuration
     - Change
   * - 1.5
     - ec3407a
     - none yet (development run Q3)
     - ``signoff/rcor_f150_lp_repair.toml``
     - release 1.3 with three repairs at the ports, a new layout on release 1.3's die and pins
   * - 1.4
     - ec3407a
     - none yet (development run R5)
     - ``signoff/rcor_repair.toml``
     - release 1.1 with the same three repairs, a new layout on release 1.1's die and pins
   * - 1.3
     - dd7c579
     - S13
     - ``signoff/rcor_f150_lp.toml``
     - the 150 MHz grade at 82.5 mW on the workload against 95.7 mW, a drop-in replacement of
       release 1.2: register groups behind clock gates of their own and a clock tree power
       recovery on the built tree
   * - 1.2
     - 7dbf281
     - S12
     - ``signoff/rcor_f150.toml``
     - a 150 MHz grade of release 1.1's function, a drop-in replacement on
       the same die and pins, built anew from synthesis
   * - 1.1
     - df00da7
     - S11
     - ``signoff/rcor_eco1.toml``
     - a CLEAR restarts the counters from the events of its own cycle, made
       as an ECO on release 1.0's routed database
   * - 1.0
     - 6a9d2af
     - S10
     - ``signoff/rcor.toml``
     - first release

Releases 1.4 and 1.5
--------------------

Releases 1.4 and 1.5 repair three faults at the ports that releases 1.0 to 1.3 have (Known
limits of releases 1.0 to 1.3), and change nothing else that a user sees. Release 1.4 is the
133 MHz block with release 1.1's function, a drop-in replacement of release 1.1, and release 1.5
the 150 MHz grade at lower power with release 1.3's function, a drop-in replacement of releases
1.2 and 1.3. Both are commit ec3407a. Their figures are those of the development runs R5 (release
1.4) and Q3 (release 1.5), each signed off with ``--record``. Release 1.4 was rebuilt byte for
byte from a clean checkout (run S14) and passed the release bars over that database (run V14).
Release 1.5 passed the release bars over Q3's database (run V15), which run B15 rebuilt byte for
byte from a clean checkout, but it is not signed off, since it misses the power ceiling (below).

What changes at the ports:

* STATUS and FRAME_COUNT show a framing event from the edge on which it disarms the core (the
  register views count the events on their way to the counters).
* A bank window read is also served while a finished pair waits for the result register, so it
  is answered within about 8,500 clk_core cycles of its arrival whatever ``res_ready`` does.
* Each side of the configuration crossing registers the other side's received reset once more
  before any logic reads it, so every capture point sees a reset on the same edge. An answer that
  has arrived by the first clk_cfg edge after ``rst_core_n`` falls (the second, if the fall is in
  that edge's setup window) is still acknowledged on that edge, whole, with its data from before
  the reset; the other side of the crossing takes a register reset one clk_core edge later than
  before. The timing is in the design plan (Clocks and resets, and The configuration crossing,
  Resets).

How they are made. The RTL change is ``repair/rtl.patch``, on release 1.1's sources for release
1.4 and on release 1.3's for release 1.5 (``scripts/repair/sources.py``). Release 1.4 also resets
its lanes' two output flags with their valid (``repair/rtl_1.4.patch``), so that the project's
four-state simulation passes on its netlist (Runs of releases 1.4 and 1.5, R4). The bench is the
released one with ``repair/bench.patch``, which adds the runs ``framing_edge`` and
``window_wait`` (Top-level testbench, Releases 1.4 and 1.5 bench); the reset capture bench
(``tests/unit/reset_capture``) covers the third repair. Each test fails on the released RTL:
the sign-off's fault check runs each bench run on the repaired sources with its repair taken out
(``repair/faults``), and ``make repair-unit-test`` runs the reset capture bench on releases 1.1
and 1.3, where it must fail. Both are new layouts in their own build folders:
``make repair-flow`` runs release 1.0's flow with release 1.1's pins (the grade's pin list and
global placement stage), its own global route stage and the grade's two post-route repair rounds;
``make lp-repair-flow`` runs release 1.3's flow with a stage that lends clock time to the last
registers short of setup (``flow/repair/skew.tcl``) after the second repair round and after the
power recovery. The runs and their decisions are in Runs of releases 1.4 and 1.5
(``runs/repair.rst``).

Sign-off
^^^^^^^^

Run R5 (release 1.4, ``runs/repair/signoff_r5.txt``) ended with ``SIGNOFF PASS rcor_repair: 32
passed`` (not applicable: levels, record) and run Q3 (release 1.5, ``runs/repair/signoff_q3.txt``)
with ``SIGNOFF PASS rcor_f150_lp_repair: 32 passed``, each with ``--record``, its frozen table (4 of
4: the ports, pins, pin order and outline of release 1.0's database for release 1.4 and of
release 1.2's for release 1.5), its fault check (2 of 2) and its rebuilt check (6 of 6) passing.
The project's scripts passed on both databases but for the bank power of release 1.5
(``runs/repair/scripts.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R5)
     - Release 1.5 (Q3)
   * - Setup, slow corner
     - +0.337 ns
     - +0.152 ns (goal +0.084 ns)
   * - Hold, fast, typical and slow corners
     - +0.032, +0.059, +0.092 ns
     - +0.043, +0.099, +0.193 ns (goal +0.027 ns)
   * - Clock slew at the typical corner; clk_core port skew at slow
     - 136.8 ps; 0.212 ns
     - 118.5 ps; 0.124 ns
   * - Power on the workload, typical corner (sign-off)
     - 68.12 mW
     - 82.28 mW (ceiling 88.0 mW)
   * - The same with each bank port's enables as one net (``scripts/lp/bank_power.py``)
     - not computed
     - 98.16 mW, over the ceiling
   * - IR drop
     - 0.18%
     - 0.18%
   * - synth_cells; logic_cells; placed cells
     - 39,262; 36,663; 51,093
     - 44,815; 41,577; 59,252
   * - LVS
     - 136,196 instances, 51,689 nets, 231 ports
     - 139,090 instances, 59,830 nets, 231 ports
   * - DRC
     - 862 KLayout rules clean
     - 862 KLayout rules clean
   * - Tile cycles on the workload; pass latency
     - 9,426; 11
     - 9,438; 12
   * - Coverage; mutants caught
     - 99.78% of lines, 99.71% of branches; 27 of 30, 16 of 20
     - 99.79%, 99.71%; 28 of 30, 16 of 20

Known limits and open items of releases 1.4 and 1.5
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Release 1.5 passes the sign-off's power check at 82.28 mW, but counted with each bank port's
  enables as the one net that they are it draws 98.16 mW, 10.16 mW over the 88.0 mW ceiling, so it
  is not signed off on that figure (``signoff/pending``, row ``lp-repair-bank-power``). The repairs
  change neither the bank enables nor their wiring, so this is release 1.3's miss again.
* ``make signoff``, which builds all six releases, has not run to its end from a clean checkout.
  Run S14 of commit 5a18685 rebuilt releases 1.0 to 1.4 byte for byte, release 1.4's database as
  R5's, and was stopped during release 1.5's flow, before its sign-off step. ``signoff run
  --release`` passed over S14's database of release 1.4 (run V14, 33 checks passed) and over Q3's
  database of release 1.5 (run V15, 33 passed), with the figures of R5 and Q3 (Runs of releases
  1.4 and 1.5, S14, V14 and V15). Release 1.5's flow, run alone in S14's clone (run B15),
  rebuilt its database byte for byte as Q3's.
* Mutants 3, 23, 30, 97, 99, 107 and 110 survive release 1.4's draw (release 1.1's seven) and 3,
  15, 97, 105, 109 and 110 release 1.5's (105 and 109 are release 1.2's 106 and 109).
  ``make mutant-proofs-repair`` and ``make mutant-proofs-lp-repair`` prove release 1.4's seven and
  release 1.5's 3, 97, 105 and 109 invisible at the ports, block by block on each release's own
  RTL (runs F06 and F07, Mutant proof runs). ``make mutant-proofs-lp-repair-survivors`` proves
  release 1.5's own two (runs G01 and G03, Release 1.5 survivor proof runs): mutant 15 opens lane
  1's clock gate on every edge, and mutant 110 leaves ``u_cdc.u_cfg_alive.stage1_q`` without its
  reset, which ends a register reset one clk_core edge early on the core side. Mutant 110 would
  show if a clk_core period held four clk_cfg edges, which the interface's clock ratio forbids,
  and its proof fails without that assumption. As for the earlier releases, the joining of the
  block proofs at the ports is argued, not checked by a tool.
* In a zero-delay simulation the registered received reset always lets an answer through on the
  first clk_cfg edge after ``rst_core_n`` falls; the second edge, which the design plan allows
  for a fall in the first edge's setup window, cannot be simulated, and the patched bench does
  not allow it. Its resets run's check of an access raised at the core reset's release takes
  the acknowledge on edge 8 or 9, and releases 1.4 and 1.5 always give 9; the registered reset
  allows 10 as well, which a zero-delay simulation does not give either.
* The reset capture bench resolves each capture point to the value from before or after the
  reset within its edge; a late resolution into the next cycle, the reset's release and both
  resets together are not modelled (Reset capture bench).
* Release 1.5's worst setup path is the input path from ``meas_valid``; the stage that lends clock
  time leaves registers on port paths alone, since the port budgets count from the mean clock
  arrival.

Known limits of releases 1.0 to 1.3
-----------------------------------

Releases 1.0 to 1.3 have three faults at the ports, which releases 1.4 and 1.5 repair
(Cavite-RCOR design review, Port repairs). Their sources stay as they are, so that ``make`` still
rebuilds each of them.

* FRAMING and FRAME_COUNT follow a framing event one edge after the edge on which it disarms the
  core, so a STATUS or FRAME_COUNT read that the core samples on the edge right after the beat's
  shows the core disarmed with FRAMING clear and the old count (Cavite-RCOR interface, Framing).
* A bank window read is served only when the engine is idle or loading. While a finished pair
  waits for the result register, the read, and every register access behind it, waits for
  ``res_ready`` to take the result ahead (Cavite-RCOR interface, Bank window).
* A core reset that falls within the setup window of the clk_cfg edge that takes a core read's
  answer can raise ``cfg_ack`` with the previous read's word in ``cfg_rdata``, or load only some
  bits of the read data register, because the received reset goes straight from its
  synchronizer to several capture points (Cavite-RCOR design plan, Clocks and resets). The core
  side takes the received register reset the same way.

Release 1.3
-----------

Release 1.3 is the 150 MHz grade at lower power: release 1.2's function, ports, registers seen
at the ports, cycles, die and pins, with a power ceiling of 88.0 mW on the workload at the
typical corner (``signoff/rcor_f150_lp.limits.toml``) and the configuration's own margins of
+0.084 ns setup and +0.027 ns hold (``signoff/rcor_f150_lp.toml``). Release 1.3 is commit
dd7c579, and run S13 is its release run. It draws 82.54 mW on the workload by the sign-off's
figure, against release 1.2's 95.65 mW, and 98.42 mW with each bank port's enables counted as the
one net that they are, over the ceiling (Known limits and open items below). The design note (Cavite-RCOR 150 MHz grade at lower power) gives
release 1.2's power breakdown and the savings; the runs are in Runs of release 1.3
(``runs/lp.rst``).

What changes. The RTL is release 1.2's with ``lp/rtl.patch``, which puts register groups behind
clock gates of their own (the plan's table of release 1.3's gates): the lane's butterfly sum is
carried to the output select in four gated slots instead of four stage registers, the
sequencer's write requests in eight gated slots instead of stages 1 to 8, and the pair count,
the centres, the window data and the crossing's core-side capture, holding and response
registers load behind gates that open on their load cycles. The bench is release 1.2's
(``f150/bench.patch``) and measures the same 9,438 tile cycles. The flow is release 1.2's, with
a twentieth more global-route capacity on Metal3 and Metal5 (run B1's overflow of 40), and after
the second repair round four guarded stages: one that moves functional loads off hold delays that
a scan input needed and sizes up clock skew buffers that drive distant registers
(``flow/lp/split.tcl``); a clock tree power recovery that sizes the tree's sg13g2_buf_16 buffers to
sg13g2_buf_8 where their slew allows (``flow/lp/clock_recover.tcl``, step ``size``); one that takes
hold delays off paths short of setup and repairs hold away from nets with less than 1.0 ns of
setup slack (the same script, step ``move``); and a power recovery by sizing on paths with slack
(``flow/lp/recover.tcl``). Release 1.2's clock tree settings are unchanged.

Checks of the change. ``make lp-proofs`` proves the lane, the sequencer and the crossing equal at
their ports to their release 1.2 forms (outputs without a reset compared where their valid
qualifies them), with the gates as clock enables and, for the sequencer and the crossing, with
the cell's latch model too; the lane with the latch model is undecided after 900 s and stands on
the side-by-side benches of ``make lp-unit-test`` (lane and sequencer against release 1.2 over
about a million cycles a seed). Each check fails on a form with one enable term removed. The
design review's rows are in Design review, 150 MHz grade at lower power.

Power, sign-off figures on the workload at the typical corner: release 1.2 (S12) 95.65 mW;
release 1.3's first attempt (gated register groups, run B4) 90.88 mW; its second attempt (B4's
RTL and database with the clock tree power recovery and the hold delays moved, run C3)
82.54 mW. The breakdowns by unit, gated tree and register group are ``runs/lp/breakdown_s12.rst``,
``runs/lp/breakdown_b4.rst`` and ``runs/lp/breakdown_c3.rst``. C3's sign-off (``--record``, ``runs/lp/signoff_c3.txt``) passed 30 checks, among them clocks (clock slew 124.6 ps at the
typical corner), frozen, crossings, equivalence, LVS (138,855 instances), DRC, IR (0.17%),
coverage and mutants (28 of 30, 17 of 20), with power 82.54 mW, setup +0.0875 ns and hold
+0.040 ns; goals failed only on the two rows of ``signoff/pending`` for power and setup, since
nothing failed under them any more, and the rows were removed.

Sign-off
^^^^^^^^

Run S13 is one uninterrupted ``make signoff`` of commit dd7c579 in a clean clone with an empty
build folder and an empty HOME, with nothing pulled in. It rebuilt release 1.0 from synthesis to
GDS (routed database SHA-256 887c48e9..., S12's byte for byte), the release 1.1 ECO
(fad75631..., S12's), the 150 MHz grade from synthesis (c60563f5..., S12's) and release 1.3 from
synthesis (55ea76e7..., byte for byte that of the development run C3, as were its synthesis,
placement, tree, global route, both repair rounds and the split, clock_size, hold_move and
recover stages' databases). Its four sign-off runs with ``--record`` ended with ``SIGNOFF PASS
rcor: 30 passed`` (not applicable: frozen, levels, faults, record), ``SIGNOFF PASS rcor_eco1: 32
passed`` (not applicable: levels, record), ``SIGNOFF PASS rcor_f150: 31 passed`` and ``SIGNOFF
PASS rcor_f150_lp: 31 passed`` (not applicable: levels, faults, record), and the project's scripts
passed on all four databases (``signoff: the four sign-off configurations and every project script
passed``); ``make signoff`` took 2 hours 38 minutes. ``make signoff-release`` over the same build then gave ``SIGNOFF PASS rcor: 31 passed`` (not
applicable: frozen, levels, faults), ``SIGNOFF PASS rcor_eco1: 33 passed`` (not applicable:
levels), ``SIGNOFF PASS rcor_f150: 32 passed`` and ``SIGNOFF PASS rcor_f150_lp: 32 passed`` (not
applicable: levels, faults), each with its record check passing 16 of 16 items against
``runs/signoff.csv`` and its rebuilt check finding the committed views (for release 1.3, those of
``handoff/1.3``) equal to the built ones, in 16 minutes, so nothing of releases 1.0 to 1.3 is
open. The figures that the four
runs recorded equal those already in ``runs/signoff.csv`` (S12's for the first three, C3's for
release 1.3), so the file is unchanged; S13 rewrote the hand-off manifests and guides of every
release with its commit and verdicts. The check lines of its sign-off runs are in ``runs/s13/``.

Release 1.3's figures (S13, equal to C3's): power 82.54 mW at 150 MHz (0.550 mW per MHz; clock
16.06, sequential 25.89, combinational 24.73, macro 15.86 mW); setup +0.0875 ns at the slow corner
(lane 0's ``in_halve_q`` through the butterfly sum to ``sum_re_q[15]``); hold +0.040 ns at the
fast corner, +0.083 ns typical, +0.102 ns slow; clock slew 124.6 ps at the typical corner, clk_core
port skew 0.261 ns at the slow corner; IR drop 0.17%; DRC clean (862 rules); LVS 138,855
instances, 60,100 nets, 231 ports; synth_cells 44,858, logic_cells 41,604, 59,533 placed cells;
9,438 tile cycles on the workload and a pass latency of 12; coverage 99.78% of lines and 99.71% of
branches; mutants 28 of 30 and 17 of 20 in control.

Known limits and open items:

- Release 1.3 meets the setup goal by 3.5 ps (+0.0875 against +0.084 ns), on lane 0's butterfly
  sum and the slice clock enable paths.
- The sign-off's macro power takes each bank port's memory enable and its read or write enable
  as independent signals, although they are one net, so every release's power reads about
  15.9 mW low (design note, Power groups and power per MHz). Counted as one net
  (``make lp-bank-power`` on the typical power run of this release's database, rebuilt byte for
  byte), release 1.3 draws 98.42 mW on the workload, over the 88.0 mW ceiling, so release 1.3
  misses its power ceiling on that figure and is not signed off on it (``signoff/pending``, row
  ``lp-bank-power``).
- The specification's limits call 62,000 cells a ceiling of twice the planned size, while the
  sign-off command takes 62,000 as the planned size and holds logic_cells to 1.5 times it.

Release 1.2
-----------

Release 1.2 is commit 7dbf281, and run S12 is its release run. It is the
150 MHz grade of the block: clk_core runs at 6.666 ns, and everything else
that the specification gives is unchanged. It has release 1.1's function,
bit for bit against the model, with the same ports and registers, and it
sits on the same die (3,175.20 x 793.80 um) with the same pins in the same
places and order, so a chip can take either grade in the same slot. Its
limits are ``signoff/rcor_f150.limits.toml``, the same as release 1.0's but
for clk_core's period, and its configuration ``signoff/rcor_f150.toml``
freezes release 1.1's ports, pins, pin order and outline. The design note
(Cavite-RCOR 150 MHz grade) gives release 1.1's timing at 6.666 ns, the
grade's budget and each fix.

What changes at the ports
^^^^^^^^^^^^^^^^^^^^^^^^^

The lanes form each 16 x 16 product from four nibble products over one more
cycle, so the pass latency is 12 cycles, the limit, against 11. Each pass
takes one cycle more, so a pair takes 9,438 cycles from its first beat to its
result in the bench's workload run (9,426 in release 1.1), against the limit
of 9,800. The product pass loads the read address of step ``s`` on edge
5,135 + ``s`` after the last beat, and SAT_COUNT takes that step's
saturations on edge 5,147 + ``s`` (5,134 + ``s`` and 5,145 + ``s`` in
releases 1.0 and 1.1), which moves the CLEAR collision run's edges with them.
Nothing else moves: the readies still rise 19 cycles before ``res_valid``,
and the register port, its crossing and the scan ports are as in release
1.1.

How it is made
^^^^^^^^^^^^^^

The grade's RTL is release 1.1's with ``f150/rtl.patch`` (lane, sequencer,
formatter, peak tracker), built by ``make f150-sources`` into
``build/f150/src``. Its flow (``make f150-flow``) is release 1.0's stages at
6 threads with these settings of its own:

* synthesis at 6.666 ns with Yosys's optimization across module boundaries,
  which leaves no gate with a tied input (``make f150-tied-gates``; release
  1.0's netlist has 39, on which ``make f150-tied-gates-fail`` shows the
  check failing), so nothing needs the constant buffering of release 1.0's
  global route stage;
* release 1.1's pins, copied from ``flow/f150/pins.txt`` in its own global
  placement;
* setup repair after the clock tree and at global route without the buffer
  move, which strung chains of up to 40 buffers at this period;
* a tenth more global-route capacity on Metal3 and a twentieth more on Metal4
  to TopMetal1, for one congested cut through the east lane;
* a post-route repair in two rounds inside the chain to ``final.odb``, each
  on the wires that the round before extracted, which repairs setup by
  sizing cells and swapping pins only, and hold with buffers
  (``flow/f150/repair.tcl``).

Its RTL adds to release 1.1's: the lanes' nibble products and the stage
that joins them (one more lane cycle), the joins at edges 7 and 8 built from
8-bit conditional-sum segment modules, the product's inversion for a negated
term at edge 8, the add at edge 9 and the round and saturate ahead of the
lane's output register; the formatter's select by the stream valids last;
the peak tracker's squarers started from bins with no select; and the
sequencer's edges for L = 12.

The grade's runs are recorded in Runs of the 150 MHz grade
(``runs/grade_f150.rst``). The grade's bench adds ``+test=stop_first``, and
the unit benches of the lane, peak tracker and result register run on its
RTL (``make f150-unit-test``).

Closed for the grade: its design note (Cavite-RCOR 150 MHz grade, with
release 1.1 timed at 6.666 ns), its RTL patch and bench patch (ten runs, with
``+test=stop_first``), its review (Cavite-RCOR design review), its flow to
GDS with the tied-input fix at synthesis and the repair stage inside the
chain, its sign-off configuration with the frozen footprint of release 1.1,
its hand-off views and its unit benches in CI.

Sign-off
^^^^^^^^

Run S12 is one uninterrupted ``make signoff`` of commit 7dbf281 in a clean
clone with an empty build folder and an empty HOME, with nothing pulled in,
and it built the grade beside releases 1.0 and 1.1: it rebuilt release 1.0
from synthesis to GDS (routed database SHA-256 887c48e9..., S11's byte for
byte), the release 1.1 ECO (fad75631..., S11's) and the 150 MHz grade from
synthesis (c60563f5..., byte for byte that of the development run A8). Its
three sign-off runs with ``--record`` ended with ``SIGNOFF PASS rcor: 30
passed`` (not applicable: frozen, levels, faults, record), ``SIGNOFF PASS
rcor_eco1: 32 passed`` (not applicable: levels, record) and ``SIGNOFF PASS
rcor_f150: 31 passed`` (not applicable: levels, faults, and record, which
the run writes with ``--record``). ``make signoff-release`` over the same
build then gave ``SIGNOFF PASS rcor: 31 passed`` (not applicable: frozen,
levels, faults), ``SIGNOFF PASS rcor_eco1: 33 passed`` (not applicable:
levels) and ``SIGNOFF PASS rcor_f150: 32 passed`` (not applicable: levels,
faults), each with its record check passing 16 of 16 items against
``runs/signoff.csv`` (its 14 recorded figures, and two items that find every
figure both recorded and measured) and its rebuilt check finding the
committed views (for the grade, those of ``handoff/1.2``) equal to the built
ones, so nothing of releases 1.0, 1.1 and 1.2 is open. ``make signoff`` took
2 hours 3 minutes and ``make signoff-release`` 15 minutes. The same run thus
signed off releases 1.0 and 1.1 again, from routed databases equal byte for
byte to S11's. The grade's rows of ``runs/signoff.csv`` and the rewritten
hand-off manifests and guides are those that S12 wrote, and the check lines
of its six sign-off runs are in ``runs/s12/``. GDS and hand-off SPEF views
are written without a time of writing, for all three builds: the grade's
hand-off sums, GDS and SPEF included, are the same for its development build
A8 and for S12, and S12 rewrote the manifests of releases 1.0 and 1.1 with
their new hashes.

.. list-table:: Release 1.2 in run S12
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner, 6.666 ns
     - +0.109 ns, ``u_crossbar_east/g_bank[0].data_route_q[2]`` to
       ``u_peak/capture_data_q[0]``
   * - Hold, fast, typical and slow corners
     - +0.037 ns (port ``meas_data[31]``), +0.092 ns, +0.149 ns
   * - Clock slew at typical, port skew at slow
     - 79 ps, 0.202 ns
   * - Power on the workload at typical, 150 MHz
     - 95.7 mW (68.4 mW for release 1.1 at 133 MHz)
   * - Static IR drop
     - 0.29% (VDD), 0.26% (VSS)
   * - DRC, LVS
     - 862 KLayout rules clean; LVS match (137,941 instances, 59,778 nets,
       231 ports)
   * - Logic cells at synthesis, placed cells without fill
     - 41,208; 59,177 (863,168 um2)
   * - Coverage, mutants
     - 99.78% of lines and 99.71% of branches; 29 of 30, 16 of 20 in
       control
   * - Frozen footprint against release 1.1
     - ports, pins, pin order and outline unchanged (4 of 4 items)
   * - Hand-off views (``handoff/1.2``)
     - LEF and both SDC views rebuilt byte for byte, the three Liberty
       views entry for entry

The slice check, measures, pass latency (12 cycles), four-state simulation
and scan shift simulation (four chains of 1,232 to 1,233 flops) passed on
the grade's database and netlists in the same run, as did the tied-input
check (no gate with a tied input) and its failing demonstration on release
1.0's netlist (39 gates). The slice check, measures, pass latency,
four-state and scan shift simulations passed on the databases of releases
1.0 and 1.1 in the same run as well.

Known limits and open items of the grade
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The grade's mutant draws leave mutant 3 (a lane valid stuck at 1 in the
  sequencer) of 30 over all modules, and 97, 99, 106 and 109 of 20 in
  control logic: the changes of release 1.0's survivors 3, 97, 99, 107 and
  110. ``make mutant-proofs-f150`` proves each invisible at the ports on the
  grade's own RTL, with the grade's lane depth and drain (16 proofs, run F03
  of commit 3efb98e, Mutant proof runs); with release 1.1's figures in place
  of the grade's, the lane and sequencer proofs fail (F05). Release 1.2's
  figures above are S12's, of commit 7dbf281, which the proofs do not
  change. Until commit 3efb98e the proof runner stopped on the grade's RTL
  before any proof.
* ABC's area script, with which synthesis maps, ignores the delay target,
  so each add inside a module is mapped as a ripple chain. The lanes' joins
  are built from 8-bit segment modules for that reason; the other adds, the
  peak tracker's power sum among them, stay ripple chains, and the grade's
  setup margin is +0.109 ns, on one crossbar-to-peak path whose capture
  clock arrives 0.54 ns ahead of its launch. A trial (run A9, not committed)
  with the peak tracker's power sum in carry-save form read +0.234 ns after
  its first post-route repair round, but was not finished (Runs of the
  150 MHz grade, A9).
* The grade starts at 55.1% utilization on the 133 MHz die, so its floorplan
  check has its own window (52% to 56%); it is at 66.5% after routing.
* Fast-corner hold is +0.037 ns, on the path from port ``meas_data[31]``.

Release 1.1
-----------

Release 1.1 is commit df00da7, and run S11 is its release run. It changes
one rule: in the core cycle in which a CLEAR is applied, SAT_COUNT restarts
from that cycle's saturations, FRAME_COUNT from that cycle's framing events
and STATUS.PAIRS from that cycle's result load, and SATURATED and FRAMING
are set when the cycle has such an event (Cavite-RCOR interface, Where
requests meet). Release 1.0 lost those events. Nothing else at the ports or
registers changes, and the interface document and the model state both
rules.

The change is an ECO on release 1.0's routed database (``eco/README.rst``).
The RTL patch is resynthesized with the frozen settings, the fan-in cones of
the 23 changed register and clock-gate inputs are copied into 1.0's final
database, the cells left driving nothing are swept, the new cells are
legalized around the frozen ones, which stay locked, and the changed nets are
routed incrementally. A repair on the extracted result fixes the copied
cones' fanout and lifts the few paths near 1.0's worst hold. The bench gains
the run ``+test=clear``, which applies a CLEAR in the cycle of a framing
event and a result load, and in the cycle of a product step's saturation,
and one edge either side of each (Top-level testbench, Release 1.1 bench).
That run fails on release 1.0's counters, as the sign-off command's fault
check shows.

Run S11 is ``make signoff`` in a clean clone with an empty build folder. It
rebuilt release 1.0 from synthesis to GDS, byte for byte S10's routed
database, and then the ECO. The build began at commit b47b813 and stopped
twice in the ECO's repair stage: first because that stage did not create its
report folder (ODB-0269), then because the ECO's sign-off found two copied
gates driving 21 and 14 loads, over the library's fanout limit of 8, which
the repair stage now fixes. Each fix was committed and pulled into the same
clone, and ``make signoff`` went on from the stages whose inputs had changed.
The last commit, df00da7, also holds release 1.1's Liberty views as that
build made them. No stage before the ECO's repair has other inputs at
df00da7 than at b47b813, so the build equals a clean build of df00da7 at 8
threads, but it was not one uninterrupted run. The final ``make signoff``
ended with ``SIGNOFF PASS rcor: 30 passed`` (not applicable: frozen, levels,
faults, record) and ``SIGNOFF PASS rcor_eco1: 32 passed`` (not applicable:
levels, record), and the slice check, measures, pass latency, four-state and
scan shift simulations passed on both databases. ``make signoff-release`` over the same build then gave ``SIGNOFF PASS rcor:
31 passed`` (not applicable: frozen, levels, faults) and ``SIGNOFF PASS
rcor_eco1: 33 passed`` (not applicable: levels). Each record check passed 16
of 16 figures against ``runs/signoff.csv``, and each rebuilt check found the
committed views equal to the ones S11 built. The ``--release`` runs ran 590
of the 862 DRC rules, as for S10, and the ``make signoff`` runs all 862.

.. list-table::
   :header-rows: 1

   * - ECO target (``signoff/rcor_eco1.toml``)
     - Goal
     - S11
   * - Cells added
     - at most 140: the 125 cells of the copied cones and up to 15 repair
       cells
     - 136: 125 copied, 6 fanout buffers and 5 hold delay cells
   * - Cells removed
     - at most 105: the swept cones and one register
     - 95: 94 cells left driving nothing and ``u_sequencer/clear_q``
   * - Frozen cells moved or resized
     - none
     - none
   * - Nets routed again
     - at most 400
     - 361
   * - Setup, slow corner
     - at least +0.303 ns, S10 less 25 ps
     - +0.327 ns
   * - Worst hold of each corner, both modes
     - no worse than S10: +0.0057 ns fast, +0.0293 ns typical, +0.0674 ns
       slow
     - +0.0251 ns fast, +0.0705 ns typical, +0.1245 ns slow

Every figure of the specification's limits that the table of release 1.0
gives is the same for release 1.1 within the accuracy shown, except these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (S10)
     - Release 1.1 (S11)
   * - Hold, fast, typical and slow
     - +0.006, +0.029, +0.067 ns
     - +0.025, +0.070, +0.125 ns
   * - Setup, slow
     - +0.328 ns
     - +0.327 ns
   * - Logic cells at synthesis, placed cells
     - 37,180, 51,290
     - 37,221, 51,331
   * - Cell area
     - 730,439 um2
     - 730,739 um2
   * - Registers, scan chains
     - 4,174, chains of 1,044, 1,043, 1,044, 1,043
     - 4,173, chains of 1,044, 1,043, 1,043, 1,043
   * - LVS
     - 136,370 instances, 51,894 nets
     - 136,392 instances, 51,935 nets
   * - Power on the workload, typical
     - 68.43 mW
     - 68.43 mW
   * - Bench runs
     - eight
     - nine, with ``+test=clear``

Hand-off views of release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The views of release 1.1 are in ``handoff/1.1``, with their own guide and
manifest, written by ``make eco-handoff-commit`` from the ECO's database
after its sign-off run, so the guide gives that run's verdict and record.
The LEF and both SDC views equal release 1.0's byte for byte. The Liberty
views differ in the result unit's arcs by a few tenths of a picosecond and in
the input capacitance of ``res_ready`` (6.5 fF for 7.8 fF), because the
result unit's clock enable was rebuilt. The guide of release 1.0 in
``handoff/`` is now written from run S11's sign-off of an identical database
as well.

Known limits and open items of release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No sign-off item of release 1.1 is open. These items of the project remain
open:

* S11 continued in one clone across two fixes of the ECO's repair stage
  rather than running once from a clean checkout of df00da7 (above).
* The seven surviving mutants of release 1.0 survive in 1.1's draw too.
  Until commit 3efb98e the proofs ran on release 1.0's RTL only, and on
  release 1.1's RTL the two sequencer miters did not elaborate (they
  compared ``clear_q``, which 1.1 removes), so the earlier statement here
  that the same proofs cover them was not checked for mutants 3 and 30.
  ``make mutant-proofs-eco1`` now runs all 18 proofs on release 1.1's RTL,
  and all passed (run F02, Mutant proof runs).
* The CLEAR collision with a saturation is tested only on the product pass
  (Top-level testbench, Release 1.1 bench). Saturations never share a cycle
  with a framing event or a result load, because the passes never overlap a
  load or a result load, so the run applies two CLEARs to each pair.
* The collision run holds clk_cfg at 22.554 ns, three clk_core periods, so
  that it can place each command on a chosen clk_core edge. The other runs
  keep the 20 ns period.
* The hold repair works to a margin of 25 ps so that the router's moves of
  neighbouring wires cannot take a corner's worst hold below release 1.0's
  (Closure runs, release 1.1 ECO runs).


Release 1.0
-----------

Release 1.0 is commit 6a9d2af, and run S10 is its release run (Closure
runs, S10). In a clean clone of that commit with an
empty build folder, ``make signoff`` rebuilt the block from synthesis to GDS
and the hand-off views in 22 minutes on 8 threads. Its sign-off step stopped
at once, because it had been given ``--release`` beside ``--record``, which
the sign-off command refuses. A second ``make signoff`` in the same clone
rebuilt nothing, because no stage's inputs had changed, and its sign-off
command ended with ``SIGNOFF PASS`` (30 passed; not applicable: frozen, levels, faults, and record, which that run writes), the project's scripts all
passing. ``signoff run signoff/rcor.toml --release`` on the same build ended
with ``SIGNOFF PASS rcor: 31 passed; not applicable: frozen, levels,
faults``, so nothing is open. The figures below are S10's. Run S11 rebuilt
release 1.0's routed database byte for byte from commit b47b813 and signed
it off again (Release 1.1).

Targets and results of release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured in S10
   * - clk_core setup, slow corner, 5% OCV, 0.23 ns uncertainty
     - 7.518 ns period
     - +0.328 ns, a lane's byte product
       (``g_lane[0].u_lane/twiddle_re_q[11]`` to ``half_rr_high_q[18]``)
   * - clk_cfg setup, paths within clk_cfg
     - 20 ns period
     - +5.638 ns at the slow corner (S03; S10 does not report the clock
       apart)
   * - Hold, every corner and mode
     - 0 ns
     - +0.006 ns at fast, +0.029 ns at typical, +0.067 ns at slow
   * - Slew, capacitance and fanout
     - library limits (2.5 ns, 300 fF and 8 at slow)
     - 0 pins over at any corner or mode
   * - Clock slew at the typical corner
     - 150 ps
     - 128 ps worst
   * - Cycles from first sample to result (bench ``workload``)
     - at most 9,800
     - 9,426
   * - Read address to bank write (pass-latency probe)
     - at most 12 cycles
     - 11
   * - Logic cells
     - about 31,000 (ceiling 62,000)
     - 37,180 at synthesis with ``LANES`` = 2, and 51,290 placed cells
       after repair, without fill
   * - Outline
     - 4:1 die at 52% starting utilization, die area at most
       2,530,000 um2
     - die 3,175.20 x 793.80 um (4.0000:1, 2,520,474 um2), core
       3,156.00 x 778.68 um
   * - Utilization
     - 0.50 to 0.75 of the core, with the SRAMs (floorplan check)
     - 0.611 of the core, and 0.448 of the core less the SRAMs and
       their halos
   * - Layers
     - Metal1 to TopMetal1
     - no shape above TopMetal1
   * - Static IR drop
     - 3% per rail
     - 0.16% on VDD (1.90 mV) and on VSS (1.95 mV)
   * - Power on the workload, typical corner
     - no limit
     - 68.4 mW
   * - DRC and LVS
     - clean
     - 862 KLayout rules with no marker, and LVS matched on 136,370 instances, 51,894
       nets and 231 ports
   * - Scan
     - four chains within 10%
     - four chains of 1,043 to 1,044 flops with two lockup latches, and
       the shift simulation passes on the final netlist
   * - Slice placement
     - two rows from the site, bit order
     - holds for 2,106 registers in 158 slices
   * - SRAM clock lead over the slice registers
     - about 0.9 ns at slow (plan)
     - 0.860 to 1.322 ns at slow, 0.380 to 0.556 ns at fast
   * - Clock insertion, clk_core registers
     - no limit
     - mean 2.358 ns at slow and 1.024 ns at fast, spread 1.055 ns at slow
   * - Line and branch coverage
     - 90%
     - 99.77% and 99.70%
   * - Mutants caught
     - 85% over all modules, 70% in control logic
     - 27 of 30 (90%), 16 of 20 (80%)

The timing figures are sign-off's, and the clock, utilization and slice
figures come from the project's measures and floorplan check on S10's routed
database. The list of pending sign-off items was empty for S10.

Hand-off views of release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The views are described, with how each was made and checked, in their own
guide (Cavite-RCOR hand-off views), which sits with them in ``handoff/``. The
LEF, Liberty and SDC views are committed there. They were made by
``make handoff-commit`` from the build of run S08, a clean build of commit
b5db5da whose stage inputs are those of the release commit. S10's routed
database is byte for byte S08's, and every committed view equals the one that
S10 built, byte for byte. The GDS, SPEF, netlists and routed database are
build products and are not committed, because they are too large. The
checksums below are those of S10's ``build/flow/handoff/``. The GDS holds
time stamps, so its checksum changes with every build; the SPEF files hold
their date, and the same files without it are identical between S08, S09
and S10.

.. list-table::
   :header-rows: 1

   * - File
     - Where
     - SHA-256
   * - ``rcor.lef``
     - committed
     - ``cf174fc18fcee5fbea43026e456ea568fb901f0488aeb6382d7bb534eb642008``
   * - ``rcor_slow.lib``
     - committed
     - ``279bae13b55a088eb3913645fff922cf192bede35f1aefbe8e1d0f0c9b619acd``
   * - ``rcor_typ.lib``
     - committed
     - ``c0cd032fd6f8422a32657e023491fbceb850c3b99b0d17707bb6f85c9a6a7bbc``
   * - ``rcor_fast.lib``
     - committed
     - ``06dfe48e160346a91849154b356d8caccb094892c8ca0ad25efe4c50eb6d597e``
   * - ``rcor_func.sdc``
     - committed
     - ``a66a5b53aa1d4bc5c3f8d3fa531c7edf7557b67e0e3fbb8e9587104677c97fbf``
   * - ``rcor_shift.sdc``
     - committed
     - ``48a882734e8fb4a0462ea195cf76e08a3a984a8ce4bee74dd010eb5f1fea6e54``
   * - ``rcor.gds``
     - build
     - ``ed88106a4b31bdf7e4e4215301469f820e27fc3ae6d79fe023d7f56309015262``
   * - ``rcor.v``
     - build
     - ``faa7c376408559bb7f601d61e0ba806adadd4d475096fb44992cab3ed9f44fd8``
   * - ``rcor_power.v``
     - build
     - ``9eba69acd27760c0839d8107076634dd7c052d155e71e419899859460b82d01d``
   * - ``rcor_slow.spef``
     - build
     - ``09da72a80461e8d6bafa55b67d3721322bba6186404ab38f07a1a6a347b6c963``
   * - ``rcor_typ.spef``
     - build
     - ``27ddf6474e53e4d184a73f5d1ad0b2f3a93fd99b7db6ef2ea22569e6ba265b41``
   * - ``rcor_fast.spef``
     - build
     - ``7a63903ab6187e114c7ebc144f978256943de019b4b16d94116ed1c6a759c270``
   * - ``rcor.odb``
     - build
     - ``887c48e9512e9fe889cec8935e92d18e2ba3e57366386e59c3b880a713970534``

``SHA256SUMS`` in either folder lists these files and the copies of the
slice check scripts, so you can check a delivered copy with
``sha256sum -c SHA256SUMS``.

Known limits and open items of release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No sign-off item is open. These items of the project remain open:

* The post-route repair stage (``make eco``) is not in the chain to
  ``final.odb``. S10 needed no repair after routing and did not run it. The
  stage converged in a trial on run T01's routed database (Cavite-RCOR,
  What is closed and what is open), and nothing that it writes is part of
  this release.
* Mutants 3, 23 and 30 over all modules, and 97, 99, 107 and 110 in control
  logic, survive the sign-off command's mutant check. When 1.0 was released
  each was judged invisible at the ports by reasoning only. They are now
  proved so by ``make mutant-proofs`` (Top-level testbench, Survivors),
  block by block, with the joining of the block proofs at the ports argued.
* Hold at the fast corner is +0.006 ns in both modes, on the path from port
  ``meas_data[0]`` to ``u_formatter/write_data[0]``, so it rests on the 0 ns
  minimum of the north stream budget.

The views and checks of this release have these limits:

* The port budgets are referred to the mean register arrival of their clock
  inside the block. The hand-off SDC keeps them and names one register of
  each clock as their reference pin, which lay within 0.9 ps of sign-off's
  own reference at every corner in S08 and S10. A later change to the clock
  tree must pick the registers again (``make handoff-references``).
* The Liberty views cover the functional mode alone. They leave out the
  SDC's derates, so your own on-chip variation applies to the block's arcs.
* Both netlists include the fill cells.
* The LEF carries no antenna figures, so protect the nets that cross the
  block's edge at the top level.
* The DRC and LVS treat the SRAMs as black boxes, and the DRC did not check
  metal density. The ``--release`` run ran 590 of
  the deck's rules, leaving out the kit's extra rules for a block of over
  10,000 cells, and the ``make signoff`` run ran all 862. Your chip-level fill and density check must
  cover the block.
* The equivalence checks compare only with ``scan_mode`` and
  ``scan_enable`` at 0, and the comparison with the RTL rests on 20,000
  random cycles for 556 of its 15,289 compare points.
* Only shift mode is constrained for test. There is no capture mode in the
  constraints and there are no test patterns.
* Three checks of the sign-off command did not apply to S10: frozen (the
  configuration freezes nothing), levels (no macro is a hardened block
  without a netlist) and faults (none listed).

Rebuilding
----------

From a clean checkout of the release commit, with an empty build folder,
run::

    make signoff

It rebuilds release 1.0 from synthesis to GDS and its hand-off views, then
the release 1.1 ECO and its views, runs both sign-off configurations with
``--record`` side by side, writes both hand-off guides from their reports
and runs the project's scripts on both databases. It ends with
``signoff: both sign-off configurations and every project script passed``.
Keep ``THREADS`` at its default of 8: at a fixed thread count the flow and
the ECO repeat exactly, so the committed views are rebuilt byte for byte. The
release bars are a separate run over the same build, because the sign-off
command takes ``--release`` and ``--record`` only apart::

    make signoff-release

``make handoff`` and ``make eco-handoff`` alone write the views into
``build/flow/handoff/`` and ``build/eco/handoff/``. They read only the
products of the flow and the ECO and remake a view only when those products
or its scripts change.

Stage signatures
^^^^^^^^^^^^^^^^

The flow from synthesis to GDS has its own stages, each restarted by the
content of its inputs and repeating exactly at a fixed thread count. Each
flow stage depends on a signature of its inputs' content and settings
(``scripts/stamp.sh``), so a fresh checkout over a kept build folder reruns
nothing, and a changed stage script reruns that stage and those after it.
``THREADS`` (8 by default) is part of every signature, because the results
repeat exactly only at a fixed thread count. The 150 MHz grade is pinned at
6 threads (``F150_THREADS``), so that it runs beside release 1.0's flow on
14 of the machine's 15 cores. How often the builds repeated is in Run
history (``runs/history.rst``).

Other make targets
^^^^^^^^^^^^^^^^^^

Beside ``make signoff``, ``make signoff-release``, ``make ci``, the ECO's and
the grade's targets and the mutant proofs (Cavite-RCOR, Using it):

* ``make flow-place`` and ``make flow-route``: the flow through placement,
  and through GDS.
* ``make handoff`` and ``make handoff-commit``: the hand-off views from the
  routed build, and their copy into ``handoff/``.
* ``make handoff-references``: picks the register of each clock that the
  hand-off SDC refers its port budgets to.
* ``make measures`` and ``make slice-check``: the project's utilization,
  clock and SRAM-lead measures, and the slice, scan and outline check, on
  the routed database.
* ``make eco``: release 1.0's post-route repair on extracted wires (not in
  the chain to ``final.odb``, and not the release 1.1 ECO).
* ``python3 model/test_model.py``: the model's own tests;
  ``python3 model/gen_cases.py`` regenerates ``tests/cases/``.

Folders
^^^^^^^

* ``doc/``: plan (the specification, floorplan and clocking), interface,
  design review, integration notes, release notes, the 150 MHz grade's
  design note.
* ``eco/``: release 1.1's change as patches to the frozen sources, its
  register list and fault, and its guide.
* ``f150/``: the 150 MHz grade's RTL and bench patches on release 1.1's
  sources, and its extra bench run.
* ``model/``: the bit-exact reference model, its tests, the vector generator.
* ``rtl/``: SystemVerilog, one module per file.
* ``tb/``: the top-level bench and its survivor notes.
* ``tests/``: vector sets (``cases/``), unit benches, four-state, scan and
  latency benches, and the mutant proofs (``tests/formal``).
* ``constraints/``: SDC for the ``func`` and ``shift`` modes;
  ``constraints/f150/`` holds the grade's functional SDC.
* ``flow/``: synthesis settings and the project's Tcl stages; ``flow/eco1/``
  holds the release 1.1 ECO stages, ``flow/f150/`` the grade's settings,
  pins, global placement and repair stage.
* ``scripts/``: checks, reports and pictures.
* ``signoff/``: sign-off configurations of the three releases, the
  specification's limits of both grades, pending items.
* ``handoff/``: generated hand-off views of release 1.0, of release 1.1 in
  ``handoff/1.1`` and of release 1.2 in ``handoff/1.2``, each with its
  manifest and guide.
* ``runs/``: run table and records, run history, the sign-off figures
  (``signoff.csv``), layout pictures of releases 1.1 and 1.2, the check
  lines of release run S12's sign-off runs (``runs/s12/``) and the verdicts
  of the mutant proof runs (``runs/formal/``).

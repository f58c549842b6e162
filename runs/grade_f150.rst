Runs of the 150 MHz grade
=========================

The grade's runs are ``make f150-flow`` at 6 threads, with clk_core at
6.666 ns. Setup is at the slow corner with 5% derates and 0.23 ns of
uncertainty, with ideal clocks up to detailed placement and propagated clocks
from the clock tree on. Cell counts are logic cells at synthesis, without
ABC's buffers.

B0: release 1.1's RTL with the grade's settings
-----------------------------------------------

Run B0 synthesized release 1.1's RTL with the grade's clock and Yosys's
optimization across module boundaries, and placed it with release 1.0's pin
placer, to see how far the flow alone gets. It was stopped in global routing.

Optimization across module boundaries took 35,945 logic cells (496,772 um2)
against release 1.1's 37,221, most of it in the two crossbars (2,708 and 2,634
cells against 3,347 and 3,201). The tied-input check finds no gate with a
tied input in this netlist, against 39 in release 1.0's, whose constant nets
the global route stage had to buffer.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
   * - global placement
     - -0.61
     - -12.22
   * - detailed placement, after repair
     - -0.45
     - \-
   * - clock tree, after repair
     - -0.34
     - -1.50

That is 9% of the period at placement, against the goal of 5%, so the RTL
changes of the grade's design note were made.

A1: the grade's RTL, first form
-------------------------------

Run A1 (commit d2e3f6f) built the grade's RTL with release 1.1's pins, copied
into the grade's global placement. Its first start stopped in the slice stage,
because the nibble products were one 83-bit register a product, and a lane
column of 166 rows did not fit the 130 free rows. The nibble products were
split into their own registers, and the run was started again.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
   * - synthesis
     - 39,720 cells, 566,714 um2
     -
   * - global placement
     - -0.72
     - -14.69
   * - detailed placement, after repair
     - -0.23
     - -2.59
   * - clock tree, after repair
     - -0.41
     - -5.17

Placement met the goal of 5% (-0.33 ns). The worst paths at placement were
the peak tracker's squarers (-0.23 ns), behind 1.4 ns of buffering on the
half select ``second_half_q``, and the lanes' nibble products (-0.19 ns), whose
20-bit carry chains ABC maps as ripple adders. After the clock tree the
squarers and ``neighbour_power_q`` (-0.25 ns) were left. The second path runs
through 40 buffers in series (``rebuffer*``): the clock tree stage's setup
repair had put 321 such buffers in, in chains on side paths. The run was
stopped in global routing, and two fixes went into run A2:

- The peak tracker moves a window group's bins 2 and 3 down on the edge after
  the capture, so that the squarers start from a register with no select
  (commit 7b22511).
- The clock tree and global route stages leave the buffer move out of setup
  repair in the grade (``SETUP_REPAIR_SEQUENCE``, commit adba0bd), as
  detailed placement already does for every build.

A2: squarers from a register, no buffer chains
----------------------------------------------

Run A2 (commit adba0bd, 39,618 cells and 565,629 um2 at synthesis) took the
peak tracker's half select off the squarers and left the buffer move out of
the setup repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
   * - global placement
     - -0.08
     - -0.11
   * - detailed placement, after repair
     - +0.04
     - 0.00
   * - clock tree, after repair
     - +0.08
     - 0.00

Hold after the clock tree was +0.043 ns fast and +0.111 ns slow. Global
routing then failed (GRT-0116) with a total overflow of 42 (29 on Metal5, 8
on Metal3, 5 on Metal4) at a usage of 34%. Every overflowing cell, at most
one track over a capacity of 20, stood on one vertical cut at x = 1,836 um,
from y = 165 to 662 um, through the east lane's register columns where its
pipeline and the traffic of the crossbar and peak tracker to the east banks
cross. Spreading the cells would not change the number of nets on that cut,
so the grade's global routing gets a tenth more capacity on Metal3
(adjustment 0.4 against 0.5) and a twentieth more on Metal4 to TopMetal1
(0.1 against 0.15) (commit 5eac878).

A3: routed
----------

Run A3 continued A2's database from global routing with the new
adjustments. Global routing ended with no overflow. The detailed router
finished with no violation after two antenna rounds (35 diodes) in 29
minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold, fast (ns)
     - Hold, slow (ns)
   * - global route, after three repair rounds
     - -0.396
     - +0.051
     - +0.144
   * - detailed route, extracted
     - +0.025
     - +0.009
     - +0.140
   * - post-route repair, extracted again
     - +0.034
     - -0.028
     - +0.141

The global-route estimate read 0.42 ns worse than the extracted wires, as in
release 1.0's flow. The post-route repair added 16 cells, resized 4 and
routed 40 nets again, and found one hold endpoint below its margin
(``u_peak/capture_data_q[114]``, +0.009 ns), which it buffered. Its new
wires then left another scan input, ``u_peak/segment_coordinate_q[3]/SCD``,
at -0.028 ns of fast hold. The repair therefore runs in two rounds, each
on the wires the round before it extracted (commit 2525089).

A4: two repair rounds, and its sign-off
---------------------------------------

Run A4 (commit 58623c0) repeated A3's repair as two rounds. The first round
was A3's. The second read the first round's extracted wires, found the scan
input at -0.028 ns, added 4 cells, resized 6 and routed 11 nets again, with
one antenna round.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold, fast (ns)
     - Hold, slow (ns)
   * - first repair round
     - +0.034
     - -0.028
     - +0.141
   * - second repair round, and the final report
     - +0.034
     - +0.031
     - +0.141

``signoff run signoff/rcor_f150.toml`` on A4's database, without
``--record`` and before the hand-off views were committed, passed 28 checks,
DRC (2,047 s), LVS, IR drop, electrical, slack, equivalence, gate simulation,
coverage and mutants among them. Its figures were setup +0.0335 ns, hold
+0.0312 ns, 94.1 mW on the workload at the typical corner and 839,460 um2 of
cells. It failed frozen (release 1.1's database had been removed from the
build folder at the time; the frozen check alone, run against a copy of
release 1.1's ``rcor.odb``, passed all 4 items), rebuilt and record (no views
or rows yet), and clocks:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_core: 0.769 ns (at most 0.5),
     u_peak/g_slot[1].imaginary_high_square_q[12]$_DFF_P_/CLK at 3.146, mean 2.377;
     2 of 188 port registers over

That register and ``u_peak/g_slot[1].real_high_square_q[12]`` end scan chains
1 and 0, so they launch the paths to ``scan_out``, and the clock tree stage
had given them useful skew. The stage keeps port registers out of the skew,
but it took each output path's last pin as its register, and with the tree
built that pin is the clock port, so no output-port register was ever found.
Release 1.0 passed only because none of its output-port registers was a
candidate. The stage now takes the register whose clock pin the path passes
(commit 3d854ed), and run A5 repeats the grade from the clock tree.

A5: no skew on output-port registers
------------------------------------

Run A5 (commit 3d854ed) repeated the grade from the clock tree with the
output-port registers kept out of the useful skew (371 registers skewed
against 373). After the tree the figures were A4's (+0.084 ns), but the
layout that followed was slower: global routing read -0.593 ns (TNS
-12.09 ns, against -0.396 and -1.01 ns in A3), and the extracted route
-0.190 ns with -0.035 ns of fast hold. The worst paths were again the lanes'
byte joins (``half_ii_high_q``, ``half_ir_high_q``), whose 20-bit carry
chains ABC maps as ripple adders.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold, fast (ns)
   * - detailed route, extracted
     - -0.190
     - -0.612
     - -0.035
   * - first repair round, extracted again
     - -0.200
     - -0.294
     - +0.031
   * - second repair round, extracted again
     - -0.161
     - -0.207
     - +0.031

Each round repaired its failing endpoints to its margin (+0.030 and +0.046 ns
by its own estimate), and the routed wires then took that back. The repair
session had no parasitic estimate of its own, so it timed every net that it
changed with wire load models (EST-0027). The repair now estimates from
placement before it reads the extracted wires, so that a changed net is
timed by its placement, and repairs setup to 0.1 ns (commit 1bf4e32). Run
A6 repeats both rounds from A5's routed database.

A6: the repair timed by placement
---------------------------------

Run A6 (commit 1bf4e32) repeated the repair from A5's routed database, with
each changed net timed by its placement estimate and a setup margin of
0.1 ns. The first round saw no wire load model any more, repaired its 13
failing endpoints to +0.102 ns by its estimate (30 cells added, 8 resized, 82
nets routed again), and read -0.237 ns (TNS -0.389 ns) once extracted. The
second round stopped in setup repair with RSZ-0074 (no tree from the global
routes for a net of ``g_lane[1].u_lane``), since the round works from the
global routes that the first round's incremental routing left.

The worst endpoint, ``g_lane[1].u_lane/half_ii_high_q[23]``, is a byte join
of the lane's edge 7: 31 gates, most of them a ripple carry chain of the
20-bit add, and a last gate driving 82 fF to the register, which the slice
stage fixes in the lane's column for that stage. Its fixes by the repair did
not survive routing in either run.

What limits the grade
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Failing sign-off item
   * - A4
     - +0.034
     - +0.031
     - clocks: port skew 0.769 ns on two scan chain ends given useful skew
   * - A5
     - -0.161
     - +0.031
     - (not signed off) setup on the lanes' byte joins
   * - A6
     - -0.237 after its first round
     - +0.031
     - (not signed off) setup on the lanes' byte joins; second round stopped
   * - A7 (carry-select joins, not committed)
     - -0.530
     - +0.031
     - (not signed off) setup on lane 0's product join after the second
       repair round
   * - A8 (segment joins, sizing-only post-route repair)
     - +0.109
     - +0.037
     - none: a development sign-off passed every check but the pending
       rows that it made stale, and release run S12 signed it off

The lanes' byte and product joins carry the grade's slack: they met the
period by 0.03 ns in A4 and missed it by 0.16 to 0.24 ns after a change of
the clock tree's skew that does not touch them (A5, A6). The flow alone does
not hold such a margin, so the next step is in the RTL: a shorter carry chain
at edge 7 (the join's add split, or carried into edge 8 in carry-save form),
and the repair stage given the global routes afresh in each round.

A7: carry-select joins (not committed)
--------------------------------------

Run A7 built the grade from synthesis at commit 35837b1 with one RTL change
that is not committed: the byte joins at edge 7 and the product join at edge
8 add in two halves, the upper half once for each carry, and pick the upper
sum by the lower half's carry. It passed the grade's bench (14 of 14 items,
9,438 tile cycles) and took 39,896 cells and 571,992 um2 at synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold, fast (ns)
   * - global placement
     - -0.28
     - -2.19
     - \-
   * - detailed placement, after repair
     - -0.08
     - -0.16
     - \-
   * - clock tree, after repair
     - +0.053
     - 0.00
     - \-
   * - global route, after three repair rounds
     - -0.175
     - -0.205
     - \-
   * - detailed route, extracted
     - -0.294
     - -0.478
     - 0.000
   * - first repair round, extracted again
     - -0.243
     - \-
     - +0.030
   * - second repair round, and the final report
     - -0.530
     - -1.449
     - +0.031

The byte joins left the critical list: at global routing the worst path was
the lane's edge 5 (``diff_im_q``), and the joins that remained were the top
bits of lane 0's product join (``product_ii_q[31:28]``). Global routing read
0.22 ns better than in A3 and 0.42 ns better than in A5. Unlike every earlier
run, the extracted route read worse than global routing, and the second
repair round made its four endpoints worse (from -0.243 to -0.530 ns): each
starts on a register that drives 66 fF through a buffer that the repair
inserted and that its own routing then took a long way round.

So in A5, A6 and A7 alike the post-route repair does not converge on the
lanes: what it fixes by estimate is lost in the incremental routing of the
lane's crowded columns. The next attempt therefore belongs before routing:
keep the joins' margin from the clock tree through global routing (A7's RTL,
with the clock tree and global route stages repairing the grade to a larger
setup margin), and let the post-route repair only size cells in place, so
that it routes no new wires through the lane.

A8: conditional-sum joins, and the sizing-only post-route repair
----------------------------------------------------------------

A7's worst route path showed why its carry-select did not hold: the upper
half of the product join was still a 16-bit ripple chain, and its plain and
carried sums had been shared as one add and an increment. Synthesis maps at
the typical corner with ABC's area script, whose ``map`` step ignores the
delay target that Yosys passes (the script has no ``{D}``; setting
``ABC_CLOCK_PERIOD_IN_PS`` to 4,000 and 3,200 gave A7's cell area at
synthesis, 571,992 um2, in both runs), so every add in a module becomes a
ripple chain. Run A8 (6d99493 with the changes that commit 856fdad
records) therefore builds the joins from kept modules:

- Each join at edges 7 and 8 adds in conditional sums of 8-bit segments
  (``rcor_lane_join``): each segment is a module of its own
  (``rcor_lane_segment``) with a plain sum and a carried sum formed as
  ``first - ~second``, so that neither Yosys's sharing of adders behind a
  multiplexer nor ABC can merge a segment's two adds or string the segments
  into one chain. The longest carry chain is one segment, then one select
  for each segment above. The low 4 bits of a byte join and the low byte of
  the product join are taken from their lower operand, which the shifted
  operand does not reach.
- The join at edge 8 stores a product that the add stage negates as its
  inverse, so that the add at edge 9 starts from the product registers
  rather than from the 33-way fan-out of the negate flags (the plus one stays
  in the rounding constant).
- The post-route repair only sizes cells and swaps pins for setup
  (``-sequence sizeup,swap``, no buffering or cloning), so that it routes no
  new wire through the lanes' columns; hold repair still inserts buffers.

The lane unit bench (206,846 vectors at latency 6), the peak and result unit
benches and the grade's bench (14 of 14 items, 9,438 tile cycles) pass on
this RTL. Synthesis gave 41,208 logic cells and 582,962 um2 (A7: 39,896 and
571,992).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold, fast (ns)
   * - global placement
     - -0.79
     - -3.80
     - \-
   * - detailed placement, after repair
     - -0.24
     - -0.45
     - \-
   * - clock tree, after repair
     - +0.097
     - 0.00
     - +0.05
   * - global route, after three repair rounds
     - -0.265
     - -1.183
     - +0.042
   * - detailed route, extracted
     - -0.278
     - -0.378
     - -0.030
   * - first repair round, extracted again
     - -0.071
     - -0.071
     - +0.037
   * - second repair round, and the final report
     - +0.109
     - 0.00
     - +0.037

Slow-corner hold after the second round was +0.149 ns. The lanes left the
critical list: at global routing the worst paths were the peak tracker's
power sum (``u_peak/g_slot[0].real_cross_q[0]`` to ``neighbour_power_q``, a
six-operand add ending in a ripple chain), and on the routed wires one
crossbar-to-peak path, ``u_crossbar_east/g_bank[0].data_route_q[2]`` to
``u_peak/capture_data_q[14]`` (-0.278 ns: a hold buffer of 0.66 ns on the
select register's output, a 172 fF cross-die wire, and a capture clock
0.54 ns ahead of the launch). The first repair round added 21 cells (hold
buffers and fan-out repair), resized 9 and routed 53 nets again; the
second resized one cell and routed 2 nets. Both rounds converged, unlike
A5 to A7, where the repair's own buffers took back what they had gained.
The routed layout had no router violation and no antenna violation.

A9: the peak tracker's power sum in carry-save form (not committed)
--------------------------------------------------------------------

Run A9 was started beside A8 with one more RTL change: the peak tracker's
six-operand power sum as four operands (a high square and its low square do
not overlap, so each part's pair is one operand), reduced in carry-save
form to two and added in the same conditional sums of 8-bit segments, with
the adder modules in a file of their own. It passed the unit benches and
the grade's bench (14 of 14 items) and took 41,637 logic cells and
586,310 um2 at synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold, fast (ns)
   * - clock tree, after repair
     - +0.170
     - +0.05
   * - global route, after three repair rounds
     - -0.067
     - \-
   * - detailed route, extracted
     - -0.264 (the repair session read -0.098)
     - +0.019
   * - first repair round, extracted again
     - +0.234
     - +0.030

The worst routed paths were the inputs ``meas_valid`` to the sequencer's
``framing_events_q`` and the formatter's ``write_valid`` (-0.09 ns by
``scripts/f150/time_release.tcl``). The run ended in its first repair
round, as that round was writing its database: its make was stopped
together with a development job. A8 had closed by then and was taken as
the grade, so A9 is not the grade's RTL; it stays a known margin of about
0.1 ns on the peak tracker's power sum.

A8's sign-off and the release run S12
-------------------------------------

``signoff run signoff/rcor_f150.toml`` on A8's database, without
``--record`` and with release 1.1's routed database from S11 as the frozen
start, passed 29 checks, DRC (2,184 s) among them, and failed slack and
rebuilt only on their pending rows (``nothing fails under the pending row``),
which it made stale; record stayed open. Its hand-off views were then made
from A8's database (``make f150-handoff-references``,
``make f150-handoff-commit``), and the pending rows were removed (commit
7dbf281).

The project's scripts were run on A8's database in its development build:
the tied-input check and its failing demonstration, the floorplan check,
measures, pass latency, four-state and scan shift passed through make, and
the slice check passed 53 items when run directly on ``final.odb`` (through
make, a thread count given on the command line made the stages' signatures
differ, so the stages started again; those starts were stopped, and S12
ran every script through make).

Run S12 is one uninterrupted ``make signoff`` of commit 7dbf281 in a clean
clone with an empty build folder and an empty HOME, started at 10:08 UTC.
The grade's flow ran at 6 threads beside release 1.0's flow and the ECO,
and every stage gave A8's figures; its routed database has A8's SHA-256
(c60563f5...). Release 1.0's (887c48e9...) and release 1.1's (fad75631...)
are S11's. ``make signoff`` ended after 2 hours 3 minutes:

.. code-block:: text

   SIGNOFF PASS rcor: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS rcor_eco1: 32 passed; not applicable: levels, record
   SIGNOFF PASS rcor_f150: 31 passed; not applicable: levels, faults, record
   signoff: the three sign-off configurations and every project script passed

``make signoff-release`` over the same build ended 15 minutes later:

.. code-block:: text

   SIGNOFF PASS rcor: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rcor_eco1: 33 passed; not applicable: levels
   SIGNOFF PASS rcor_f150: 32 passed; not applicable: levels, faults

Each record check passed 16 of 16 figures against the rows that the first
run wrote, and each rebuilt check found the committed views equal to the
built ones.

The grade's figures in S12 equal the development sign-off's, figure for
figure, but the simulation time: setup +0.10878 ns, hold +0.037097 ns, 95.65
mW, 863,168 um2 of cells, 3,523,704 um of wire, 22,076 timed endpoints.
The hand-off views' SHA-256 sums (``handoff/1.2/SHA256SUMS``), the GDS and
the three SPEF views among them, are the same for A8's development build and
S12's, so those views carry no time of writing. The check lines of S12's six
sign-off runs are in ``runs/s12/``.


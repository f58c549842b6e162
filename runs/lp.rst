Runs of release 1.3, the 150 MHz grade at lower power
======================================================

Release 1.3's runs are ``make lp-flow`` at 6 threads, with release 1.2's flow on release 1.3's
RTL (``lp/rtl.patch``) and clk_core at 6.666 ns. Setup is at the slow corner with 5% derates and
0.23 ns of uncertainty, hold at the fast corner, as the flow's stage summaries read them
(``build/lp/flow/reports/STAGE.txt``); sign-off figures come from ``signoff run
signoff/rcor_f150_lp.toml``. Release 1.2's figures are run S12's. Power is the sign-off's, on the
bench's workload at the typical corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2 (S12)
     - Release 1.3 (B1)
   * - Synthesis: logic cells, registers, cell area
     - 41,208, 4,931, 582,962 um2
     - 41,604, 4,956, 589,374 um2
   * - Start utilization of the 133 MHz die
     - 55.1%
     - 55.3%
   * - Clock tree: setup, fast hold, clock buffers
     - +0.097, +0.049, 1,251
     - +0.078, +0.014, 1,395
   * - Global route: overflow, setup
     - 0, -0.265
     - 40 with release 1.2's capacity (failed); 0 and -0.286 with the change below
   * - Detailed route: setup, fast hold
     - -0.278, -0.030
     - -0.195, -0.004
   * - Repair rounds 1 and 2: setup
     - -0.071, +0.109
     - -0.071, +0.061
   * - Hold at the fast corner after repair
     - +0.037
     - +0.031
   * - Sign-off: setup, hold, power
     - +0.109, +0.037, 95.65 mW
     - +0.061, +0.031, 90.85 mW
   * - Run B4 (B1's repair rounds, then the split stage with the skew buffer fix and the
       recovery): sign-off setup, hold, power, clock slew
     - +0.109, +0.037, 95.65 mW, 79 ps
     - +0.035, +0.031, 90.88 mW, 125 ps
   * - Run C3 (B4's split database, then the clock tree sizing, the hold delays moved and the
       recovery): sign-off setup, hold, power, clock slew
     - +0.109, +0.037, 95.65 mW, 79 ps
     - +0.087, +0.040, 82.54 mW, 125 ps

B1: release 1.3's first implementation
--------------------------------------

Run B1 is commit 416c065's flow (``make lp-flow``) from synthesis. Its global route stopped with
the router's own error::

    [ERROR GRT-0116] Global routing finished with congestion.
    Metal3 ... 1 / 0 / 4   Metal4 ... 0 / 1 / 1   Metal5 ... 1 / 0 / 35   Total ... 2 / 1 / 40

Every overflowing cell stood at x = 1,870 to 1,930 um, on the vertical cut that the grade's run A2
found, among lane 1's join and nibble nets, each at most 1 over a capacity of 22. The routed
wire length was 7% above release 1.2's (4.77 against 4.46 m): half-perimeter wire length by unit
at global placement rose by 42 mm in the peak tracker, 14 mm at the top level, 17 mm in the
crossbars and 24 mm in the new slot buffers of the lanes and the sequencer, so the placement
moved as a whole rather than one unit growing. The grade's capacity adjustment was raised by a
twentieth on Metal3 and Metal5 (``LP_GRT_LAYER_ADJUSTMENTS``), and global route then ended with no
overflow.

After the second repair round the worst paths were two at +0.061 ns: the crossing's gated request
capture (``u_cdc/core_addr_q[1]``, whose gated branch reaches 3.18 ns) through the sequencer's
window bank select to ``u_crossbar_east/g_bank[0].clock_enable_q``, and lane 0's halve flag
through the butterfly's sum to ``sum_re_q[15]``. The hold delay split found no functional branch
short of setup behind a hold delay in this database. The power recovery (every path with slack)
resized 1,932 cells, and once their 4,032 nets were routed again read -0.134 ns of setup; its
guard rolled it back, so B1's final database is the second repair round's.

B1's sign-off (``SIGNOFF FAIL``, 28 passed) failed on clock slew, 180.21 ps at the typical corner
against 150 ps at four clock pins of the east slices' clock enable registers, each skew group
driven by one sg13g2_buf_4 over a 0.148 pF net (``fail slew/func/typ_1p20V_25C: 180.21 ps (at most
150), u_crossbar_east/g_bank[3].clock_enable_q$_DFF_PN0_/CLK; 4 of 4958 pins over``), on the
release's setup goal (+0.061 ns against +0.084 ns), on the power ceiling (90.85 mW against
88.0 mW), and on the rebuilt and record checks, which a development run cannot pass. The
crossing, equivalence, frozen footprint, LVS, DRC, IR and mutant checks passed.

Power of B1 against S12 (mW, sign-off instance table, by unit and cell class):

.. list-table::
   :header-rows: 1

   * - Part
     - S12
     - B1
     - Change
   * - Sequencer registers
     - 5.25
     - 3.14
     - -2.11
   * - Clock tree buffers
     - 26.21
     - 24.14
     - -2.07
   * - Lane 0 and lane 1 registers
     - 9.78, 9.61
     - 9.14, 8.99
     - -1.26
   * - Crossing registers
     - 0.79
     - 0.19
     - -0.60
   * - Sequencer logic (the slot multiplexers)
     - 0.29
     - 0.73
     - +0.44
   * - Lanes, crossbars and peak tracker logic
     - 20.05
     - 20.58
     - +0.53
   * - Total
     - 95.65
     - 90.85
     - -4.80

The sequencer and the crossing saved what the design note estimated (2.1 against 2.2 mW for
the sequencer's registers, 0.6 against 0.7 mW for the crossing's). The lanes saved 1.26 mW
against 2.0 mW: each of the 256 slot registers draws 4.27 uW, of which 4.07 uW internal, against
about 9.3 uW for a stage register, because a slot register's data input follows the sum register
on every cycle although its clock runs on one cycle of four. The clock tree saved 2.07 mW against
about 3 mW, since the release adds 144 clock buffers (1,395 against 1,251) for the new gated
branches. The note's estimate of 1.0 mW from power recovery is not available without a loss of
setup (above).

B2: a third repair round after sizing the skew buffers
------------------------------------------------------

Run B2 restarted from B1's second repair round with the clock slew fix in the split stage:
``skew_buffer_1`` and ``skew_buffer_3``, whose clock pins read 0.284 and 0.257 ns of slew at
the slow corner, were sized up to sg13g2_buf_8. That made the skewed clock enable registers'
clock 0.118 ns earlier and left -0.057 ns of setup, and a third round of the post-route repair
(``flow/f150/repair.tcl`` again) read -0.142 ns once its nets were routed. B2 was stopped there
and the third round dropped.

B3 and B4: skew buffers sized with a front buffer
-------------------------------------------------

Runs B3 and B4 restart from B1's second repair round. The split stage sizes each skew buffer
whose clock pins pass 0.2 ns of slew at the slow corner up to sg13g2_buf_8 and puts in front of it
the buffer, of sg13g2_buf_1, buf_2 and dlygate4sd1, that brings its latest sink's arrival nearest
to the old one::

    split: skew_buffer_1 sized up to sg13g2_buf_8 (clock pin slew 0.284 ns at the slow corner),
      front sg13g2_buf_1, latest sink arrival 3.922 ns before, 3.836 sized, 3.917 with the front
    split: skew_buffer_3 sized up to sg13g2_buf_8 (clock pin slew 0.257 ns at the slow corner),
      front sg13g2_buf_1, latest sink arrival 3.858 ns before, 3.775 sized, 3.821 with the front

so the path into ``u_crossbar_east/g_bank[0].clock_enable_q`` behind ``skew_buffer_3`` lost
37 ps, and setup fell from +0.061 to +0.035 ns. The power recovery, now limited to a fifth of the
paths with slack and half a nanosecond of it, resized 8 cells, and its guard kept them. B3's
sign-off stopped at the frozen check: the front buffer and its net had the same name, which the
netlist reader refused (``Cannot add cell `\split_skew_front_0' because a signal with the same
name was already created``). B4 is B3 with the net named apart.

B4's sign-off (commit 915a6e4, ``--record``; check lines in ``runs/lp/signoff_b4.txt``) passed 30
checks, among them clocks (16 of 16, clock slew 124.6 ps at the typical corner), frozen (release
1.2's ports, pins, pin order and outline), crossings, equivalence, LVS (136,379 instances), DRC
(862 rules clean), IR (0.22%), coverage and mutants (28 of 30, 17 of 20), and failed only the
goals, which ``signoff/pending`` now lists::

    fail power_mw: 90.876 (at most 88)
    fail setup_slack_ns: 0.034941 (at least 0.084)

The project's scripts passed on B4's database (``runs/lp/scripts_b4.txt``): no gate with a tied
input, the floorplan and slice checks with four chains of 1,239 flops, pass latency 12, the
four-state simulation and the scan shift through the four chains. B4's power breakdown is
``runs/lp/breakdown_b4.rst``: besides the savings of B1, the clock root now carries 78 buffers
and 2.56 mW against 32 and 1.25 mW in S12, the delay chains that the clock tree stage adds in
front of the new gates to balance their branches, and the window data registers draw 0.09 mW
behind a gate that is never open on the workload, from their data inputs alone.

What is open: the power ceiling (90.88 against 88.0 mW) after this first attempt; the setup goal
(+0.035 against +0.084 ns), whose path starts at the crossing's gated capture registers, whose
branch arrives 3.18 ns into the cycle against 2.45 to 2.9 ns for the registers it feeds; and a
release run of all four builds.

C1 to C3: clock tree power recovery and hold delays moved (the second attempt)
------------------------------------------------------------------------------

B4's breakdown puts the largest single share of the workload's power in the clock tree's buffers:
release 1.2's clock tree settings build every level of the tree from sg13g2_buf_16, 1,373 cells
that drew 15.40 mW internal and 7.82 mW switching of B4's 90.88 mW (1,298 of them clock tree
buffers, 25 dummy loads and 75 data repair buffers). sg13g2_buf_8 takes half of buf_16's
internal energy a transition (0.038 against 0.075 pJ at the typical corner) and half its input
capacitance (8.0 against 15.9 fF at the slow corner), and its delay at the tree's loads of 10 to
70 fF is 3 to 22 ps longer at the slow corner. The second attempt is therefore a power recovery on
the clock tree, in a stage of its own between the split stage and the power recovery
(``flow/lp/clock_recover.tcl``): every clock tree buffer of sg13g2_buf_16 becomes sg13g2_buf_8
unless its output slew would pass 0.12 ns at the slow corner, the tree's dummy loads stay, hold is
repaired, and the changed nets are routed again. On B4's database, before routing, this moved the
registers' clock arrivals by -0.068 to +0.228 ns at the slow corner (median +0.081 ns), and took
the workload power estimate of ``scripts/lp/workload_power.tcl`` from 92.7 to 84.0 mW. The same
stage moves the hold delays that lie on paths short of setup slack and repairs hold again, so
that the delays go on the branches that only the short paths use, as finding 1 did for release
1.2's worst path.

Run C1 did both in one stage on B4's split database. Before routing it read +0.127 ns of setup and
+0.031 ns of fast hold; once its 1,389 changed nets were routed and extracted, +0.035 ns and
+0.025 ns, and its guard rolled it back. The repair had put a new hold delay (0.62 ns) on the path
into ``u_crossbar_east/g_bank[2].clock_enable_q``, where the clock nets' old wires had stood in for
their new ones while it was placed. Run C2 split the stage in two: ``clock_size`` sizes the tree and
repairs hold (1,271 buffers sized, 27 kept for slew, 16 hold delays added, 1,362 nets routed again;
kept at +0.028 ns of setup and +0.028 ns of fast hold), and ``hold_move`` moves the hold delays on
the sized tree's extracted wires. C2's ``hold_move`` removed the three delays on paths under 0.2 ns
(``u_crossbar_east/hold33668``, ``hold33721``, ``hold34638``) and read +0.127 ns before routing,
but -0.025 ns once routed: the hold repair, given a setup margin of 0.2 ns, had put a delay back
on ``u_crossbar_east/_4326_/A``, the long path into the same clock enable register, at +0.316 ns
of estimated slack. The short path there shares the long one's last gates, and the repair's own
setup margin did not hold once routed. Run C3 sets every net whose driver has less than 1.0 ns of
setup slack dont_touch for the hold repairs of both steps (13,361 nets in ``clock_size``), so that
the repair puts its delays further up the short paths, where they have left the long one; on C2's
``clock_size`` database, before routing, its 17 delays then all stood on pins with 3.9 ns of setup
slack or more, and ``_4326_/A`` kept +0.91 ns.

Run C3 (commit 43c3c6c) restarted from B4's split database with the dont_touch rule in both steps.
``clock_size`` ended as C2's had (1,271 buffers sized, 16 hold delays added, kept at +0.028 ns of
setup and +0.028 ns of fast hold, in the stage's own extraction). ``hold_move`` removed the same
three delays, added 17 (every one on a pin with 3.9 ns of setup slack or more), resized 3 cells by
its setup repair, routed 44 nets again and was kept at +0.087 ns of setup and +0.040 ns of fast
hold. The power recovery then resized 8 cells and was kept, and the final report read +0.087 ns and
+0.040 ns. The stage summaries are ``build/lp/flow/reports/clock_size.txt`` and
``hold_move.txt``; each of the two stages takes about 9 minutes at 6 threads, most of it in
detailed routing.

C3's sign-off (``--record``, -j 12; check lines in ``runs/lp/signoff_c3.txt``) passed 30 checks and
failed only goals, on the two rows of ``signoff/pending``, since nothing failed under them any
more::

    fail pending/power_mw: nothing fails under the pending row rcor_f150_lp:goals:power_mw: remove the row
    fail pending/setup_slack_ns: nothing fails under the pending row rcor_f150_lp:goals:setup_slack_ns: remove the row
    figures: ... power_mw=82.543 ... setup_slack_ns=0.087487 hold_slack_ns=0.040045 ...

The rows were removed, and ``signoff/pending`` with them. Besides the goals: clock slew 124.6 ps at
the typical corner (the same pin as B4's), clk_core port skew 0.261 ns at the slow corner (at most
0.5), IR drop 0.17%, LVS 138,855 instances, DRC clean, 862 rules. The worst setup path is lane 0's
``in_halve_q`` through the butterfly sum to ``sum_re_q[15]`` (+0.0875 ns), and the worst hold
the scan input of ``u_crossbar_east/g_bank[1].clock_enable_q`` at the fast corner (+0.040 ns).
Power by part (``runs/lp/breakdown_c3.rst`` against ``breakdown_b4.rst``): clock tree buffers 15.87
against 24.16 mW, the clk_core root's 78 buffers 1.68 against 2.56 mW, registers 25.89 against
25.93 mW, logic 24.76 against 24.74 mW, macros 15.86 mW in both. The project's scripts passed on
C3's database (``runs/lp/scripts_c3.txt``): no gate with a tied input, the floorplan and slice
checks with four chains of 1,239 flops, pass latency 12, the four-state simulation and the scan
shift through the four chains. The hand-off references were picked again for C3's tree
(``make lp-handoff-references``: the old clk_core reference register lay 0.055 ns from the
mode's reference) and ``handoff/1.3`` was rebuilt from C3.

S13: the release run
--------------------

Run S13 is one uninterrupted ``make signoff`` of commit dd7c579 (C3's flow, with the records of
C3's sign-off) in a clean clone with an empty build folder and an empty HOME, followed by ``make
signoff-release`` over its build. Its release 1.3 build repeated C3's byte for byte at every
stage (SHA-256 of synth.odb e862550a..., global_route.odb 98f8b18a..., repair2.odb acb5a27b...,
split.odb 76cdd701..., clock_size.odb 90716732..., hold_move.odb 87b42117..., recover.odb
2bb9a814..., final.odb 55ea76e7..., final.gds c7ad070f...), and its builds of releases 1.0, 1.1
and 1.2 repeated S12's. ``make signoff`` ended ``signoff: the four sign-off configurations and
every project script passed`` after 9,509 s, with ``SIGNOFF PASS rcor_f150_lp: 31 passed; not
applicable: levels, faults, record`` (check lines in ``runs/s13/``, figures equal to C3's).
``make signoff-release`` over the same build ended with ``SIGNOFF PASS rcor_f150_lp: 32 passed;
not applicable: levels, faults``, its record check passing 16 of 16 items against
``runs/signoff.csv`` and its rebuilt check 6 of 6, after 976 s, beside the other three releases'
``--release`` runs, which passed too. Setup meets its goal by 3.5 ps.

Power with the banks' enables as one net
-----------------------------------------

Release 1.3's database was built again from a clean build folder beside runs R5 and Q3 of releases 1.4
and 1.5, byte for byte as C3's (SHA-256 55ea76e7...), and ``signoff run signoff/rcor_f150_lp.toml
--only power`` read 82.543 mW, C3's figure. ``make lp-bank-power`` on that run reproduced the
total exactly and put the eight banks at 31.741 mW against the sign-off's 15.860 mW, so release
1.3 draws 98.424 mW on the workload, 10.42 mW over the 88.0 mW ceiling::

    bank power: sign-off total 82.543 mW, reproduced 82.543 mW (+0.000%)
    bank power: corrected total 98.424 mW, ceiling 88.000 mW
    bank power: FAIL: the corrected total 98.424 mW is over the ceiling of 88.000 mW

``signoff/pending`` lists the miss (row ``lp-bank-power``).


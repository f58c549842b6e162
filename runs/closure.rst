Closure runs
============

These runs take the block from the first whole sign-off (S01, S02) towards a
run that signs off. Each names its commit and what it changed. Setup figures
are at the slow corner with 5% derates and 0.23 ns setup uncertainty.

T01: useful skew and corner-scaled wires
----------------------------------------

Commit a4e379a, the flow rebuilt from the clock tree in ``build/flow`` and
timed after extraction by the finish stage. No whole sign-off run was made.

.. list-table::
   :header-rows: 1

   * - Figure
     - S01
     - T01
   * - setup WNS, slow (ns)
     - -1.109
     - -0.694
   * - setup TNS, slow (ns)
     - -24.92
     - -8.145
   * - hold at the SRAM inputs, slow / fast (ns)
     - -0.012 / +0.014
     - -0.030 / -0.007
   * - cell area, routed (um2)
     - 689,858
     - 693,402

The worst 50 endpoints fall into six groups. In each, the path ends in a
weak driver on a long routed net, with slews far above what placement and
global route estimated.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ns)
     - What the path shows
   * - ``res_data`` ports
     - -0.872
     - ``u_result/last_result[24]`` to port ``res_data[24]``: the port
       buffer ``output153`` (``sg13g2_buf_1``) drives 0.35 pF at a 2.19 ns
       slew, 1.68 ns of delay
   * - peak tracker's argmax, ``u_peak/peak_address``
     - -0.694
     - ``u_peak/power_q[0][0]`` Q drives 0.29 pF at 1.48 ns before a
       ten-gate compare
   * - crossbar clock-gate enable
     - -0.425
     - ``u_peak/read_group[6]`` through the sequencer and crossbar decode to
       ``u_gate_crossbar_west/u_cell/GATE``, whose clock arrives at 0.82 ns
       against 2.35 ns at the launching register
   * - lanes' byte products, ``half_*_q``
     - -0.404
     - an ``sg13g2_xnor2_1`` drives 0.17 pF at 2.18 ns into the slice
       register ``g_lane[1].u_lane/half_ii_low_q[9]``
   * - peak squarers
     - -0.160
     - an ``sg13g2_o21ai_1`` drives 0.13 pF at 1.88 ns
   * - crossbar read addresses
     - -0.069
     - ``u_crossbar_east/g_bank[0].read_addr_q``

Cause and fix. Optimization repaired slews against the library's limit of
2.5 ns (20% margin, so 2.0 ns), which leaves the long nets between the
logic and the slice registers slow. The flow now sets its own targets
(0.8 ns, 200 fF, fanout 6) from placement on, and the clock-gate path is
changed in the RTL (one gate per bank, enable registered a cycle ahead,
commit b79cfec). The SRAM hold misses are 0.08 ns worse after extraction
than at global route, so hold repair now works against 0.1 ns more
uncertainty at the memory clock pins.

X1: 4:1 die and the new repair targets
--------------------------------------

Commit e6d2ba2 with the frozen RTL of a4e379a (synthesis reused), stopped by
hand in global route.

The die is now 3,175.20 x 793.80 um (4.0000:1, 2,520,474 um2). The floorplan
check passes every item, and its spoiled copy fails ``outline.die_aspect``
and ``outline.die_area``.

The clock tree stage first failed the project's fanout check:
``clknet_0_formatter_clk`` drove 16 buffers. The formatter's 115 registers
packed into 150 by 120 um, and over so small a group the tree builder
dropped its upper levels. The stage now splits any clock net over eight
loads into groups of eight, each with its own buffer at the group's centre
(two buffers here). A design fanout target of 6 also made the tree builder
cluster six sinks a leaf, so the kit's 8 is set for the tree build alone.

Global route then diverged. Each repair round read positive slack on the
estimate, but the legalization that followed moved cells by up to 212 um
and the next estimate read worse: -0.84 ns before repair, -2.62 ns after
the first round, with HPWL growing from 2.74 to 2.91 m. The placed density
map (40 um bins, ``#`` at 95% or more of the row area) showed why: at a
global placement target of 0.75 the logic filled the middle 40% of the
strip, 104 of 996 bins above 85%, while the ends held only the slice rows.
Repair buffers found no room near their drivers. The target density is now
0.62.

::

   ____.____.__.______._.++++x+xxX##X##X+++xx++x.++x+++...__._._______
   _____________________.x++++x+xXX#XXX#+++++++x+++++++++.____________
   ___________________.++++x+++xXx#x#+X#+#xx#+Xx+#+X+++x++++x+________
   ___________________x++++++++xxX#+#xX#.#xX#x#x+#xX++++++++++________
   ___________________++++++x++xx##+#+##+xx##x#xx#x#+xx++++++x________

The hold margin at the memory clock pins (0.15 ns more than sign-off's in
X1) added 255 hold buffers at the clock tree stage, 385 of them at memory
inputs against T01's 238, and is 0.1 ns from X2 on.

X2: one clock gate per bank, 0.62 placement density
---------------------------------------------------

Commit 794e89b, from synthesis of the RTL of commit b79cfec, to GDS in
``build/flow-x2``, then a whole sign-off run on it
(``signoff run signoff/rcor.toml -D flow=build/flow-x2``). The clock tree
stage was first stopped by the memory-lead bound and rerun from that stage
after the bound changed (same commit).

.. list-table::
   :header-rows: 1

   * - Figure
     - T01
     - X2
   * - global route, slow setup before repair / final (ns)
     - -1.09 / +0.04
     - -0.55 / -0.025
   * - routed and extracted, slow setup WNS (ns)
     - -0.694
     - +0.306
   * - hold, slow / fast, flow's report (ns)
     - -0.030 / -0.007
     - +0.071 / +0.015 (sign-off: +0.006 at fast)
   * - hold at the SRAM inputs, slow / fast (ns)
     - -0.030 / -0.007
     - +0.405 / +0.128
   * - cells / cell area (um2)
     - 48,400 / 693,402
     - 51,239 / 729,637
   * - slews over the library limit, slow
     - about 80
     - 41, all on one net
   * - detailed routing
     - 0 violations
     - 0 violations, 8 min

The worst setup paths at the slow corner (sign-off's report) are now the
lanes' byte products, with the gate enables and the peak tracker off the
list:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Path
   * - +0.306
     - ``g_lane[0].u_lane/twiddle_re_q[11]`` to ``half_rr_high_q[18]``
   * - +0.417
     - port ``ref_valid`` to ``u_formatter/loading_q``
   * - +0.479
     - ``g_lane[0].u_lane/negate_ri_q`` to ``result_im_q[13]``
   * - +0.496
     - ``g_lane[0].u_lane/twiddle_re_q[2]`` to ``half_rr_low_q[15]``

Sign-off passed every check but two. Timing at every corner and mode,
clocks (the typical-corner clock slew of S01 is gone with the side-wide
gates), constraints, exceptions, crossings, equivalence, gate simulation,
power, IR drop and LVS passed. The failures were the pending rows that no
longer matched anything, and 41 slews at the slow corner, every one on
``u_crossbar_west/_2656_``: an ``sg13g2_nand2_1`` driving 40 loads at
2.67 ns. Its inputs are tied off across a module boundary (the load
streams' fixed tiles in the crossbar's write decode), so the hierarchical
netlist keeps the logic and repair skips the net, which the timer holds
constant. Ten such nets drive more than eight loads. The global-route stage
now splits every constant net over eight loads in groups of six, each
behind its own buffer (56 buffers on X2's database), commit a5f3555.

The project's slice and scan check stopped tracing scan chain 1 after 817
flops on X2's routed database, because timing repair had strung 13 buffers
on one scan connection after ``g_lane[0].u_lane/negate_ri_q``. The check
now follows up to 64 buffers, and gives four chains of 1,043 to 1,044 flops
on that database; the scan shift simulation on X2's final netlist passed.

The SRAM clocks lead their slice registers by 0.85 to 1.31 ns at the slow
corner (``make measures`` on X2), against 0.81 to 1.06 ns in T01. The banks
spread more because each bank's registers now hang below their own gate.

S03: the deciding run
---------------------

``make signoff`` in a clean clone of commit a5f3555 with an empty build
folder, on 8 threads: synthesis to GDS in 31 minutes, the sign-off command
with ``--record`` in 29 minutes (DRC 29 of them), then the project's
scripts. Up to scan stitching its databases are byte for byte those of X2
(``stitched.odb`` has the same MD5), as the flow repeats exactly at a fixed
thread count. It differs from X2 only by the constant-net buffers of the
global-route stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - X2
     - S03
   * - setup WNS, slow, sign-off (ns)
     - +0.306
     - +0.306
   * - hold, worst corner, sign-off (ns)
     - +0.006 (fast)
     - +0.008 (fast)
   * - slews, capacitances, fanouts over the library limits
     - 41, 0, 0
     - 0, 0, 0
   * - power on the workload, typical (mW)
     - 68.4
     - 68.4
   * - IR drop, worst rail
     - \-
     - 0.16%
   * - cell area (um2)
     - 729,637
     - 730,461

Verdict: ``SIGNOFF PASS rcor: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record`` (record because this run wrote
``runs/signoff.csv``). ``make signoff`` then reported ``signoff: the
sign-off command and every project script passed``: the slice and scan check
(2,106 slice registers, none more than two rows off, 158 slices in bit
order; four chains of 1,043 to 1,044 flops; die 4.0000:1), the measures, the
pass latency (11 cycles, limit 12), the four-state simulation on the
synthesized netlist and the scan shift simulation on ``final.v``.

Worst paths at the slow corner (sign-off's reports): the lanes' byte
products (+0.306 ns), then ``ref_valid`` into the formatter (+0.42 ns).
Hold is worst at the fast corner, +0.008 ns. Port skew is at most 0.23 ns
against 0.5, and the worst clock-pin slew at the typical corner is 128 ps
against 150.

Restart by content. A second clone of the same commit, with a copy of S03's
build folder as its ``build``, ran ``make flow-route`` in one second and
reran nothing. With a comment line added to ``flow/finish.tcl``, the same
command reported ``stamp: finish is out of date`` and reran only the finish
stage, the GDS and the layout picture.

The hand-off views were then made from S03's build with ``make handoff``
(commit c4d33c5, whose only change to S03's commit is outside the flow
stages) and copied into ``handoff/`` with ``make handoff-commit``.

Fast-corner extraction scale
----------------------------

The finish stage scaled its extraction for the corners in a chain
(1.12, then 0.88/1.12 of that), but ``adjust_rc`` takes its factor against
the extraction itself. The flow's fast SPEF of every run up to S03 therefore
held 0.786 of the nominal capacitance instead of 0.88 (S03: fast over slow
0.70 on every net). Sign-off extracts for itself, so its figures, and S03's
verdict, are not affected, and no repair reads the routed extraction. The
flow's fast-corner reports and the hand-off fast SPEF and Liberty were. A
trial extraction of S03's database after the fix (commit 9e3c3f2) gave 1.12
and 0.88 of the extraction exactly, and a slow SPEF equal to S03's byte for
byte. The finish stage of S03's build was then rerun alone
(``make -o build/flow/route.odb flow-route``): ``final.odb`` and ``final.v``
came out byte for byte as before, and the flow's fast figures moved to
+2.871 ns of setup and +0.010 ns of hold, against sign-off's +2.881 ns and
+0.008 ns. The hand-off SPEF writer had copied the same chained scaling; its
own comparison with the finish stage's SPEF failed on the corrected file,
and it was fixed the same way. The hand-off views were made again from that
build.

S04: clean rebuild with the hand-off views
------------------------------------------

``make signoff`` in a clean clone of commit 7a44d83 (S03's flow with the
corrected fast-corner scale and the committed hand-off views), empty build
folder. ``final.v`` is byte for byte S03's; the routed database is not (its
setup slack at slow is +0.304 ns against S03's +0.306, and hold +0.008 ns at
fast in both), so detailed routing does not repeat exactly. Every other check
passed (``SIGNOFF FAIL rcor: 28 passed; failed: rebuilt``). Sign-off's
``rebuilt`` check passed the LEF and the three Liberty views and failed the
six SDC views: each differed from the committed one only in a comment naming
the register that the mode's SDC takes as its clock reference, which it
picks among registers of equal arrival (``read_data_q[25]`` in S03,
``read_data_q[5]`` in S04, both 2.4705 ns late at slow). The SDC writer now
names the arrival alone (commit 913c8d8), and the committed views were made
again from S04's build.

S05: second clean rebuild for release 1.0
-----------------------------------------

``make signoff`` in a clean clone of commit c24a225 (the views of S04 and
the corrected SDC writer), empty build folder, started at 10:26 UTC. The
flow and ``make handoff`` completed. Sign-off's ``rebuilt`` check passed the
LEF and the three Liberty views and failed four SDC views (func and shift at
the typical and fast corners): the clock's arrival at the mode's reference
register differed by 0.1 ps from S04's (fast: 0.9711 against 0.9712 ns
early), and the budgets, written to 0.1 ps, moved in their last digit. The
slow-corner SDC views matched. Design, size, structure, placement, grid,
equivalence, bench, antenna, parasitics, electrical, corners, slack,
crossings, macros, coverage, clocks, constrained, exceptions, sdc and
routing had passed when this record was written; the remaining checks (DRC,
LVS, IR drop, power, gate simulation, RTL equivalence, mutants) and the
project scripts of that run were still running and are not recorded here.

Cause and next step. The hand-off SDC budgets are relative to the clock
port, so each holds the clock's routed arrival at the reference register,
and detailed routing does not repeat to the 0.1 ps between runs of one
commit (S03, S04 and S05 share their netlist byte for byte). Writing the
budgets against the mode's own reference pin (``-reference_pin``) would make
them independent of the routed arrival; that change has not been made or
tried. Release 1.0 is not tagged.

S06: a routed build for the hand-off views
------------------------------------------

``make flow-route`` in a clean clone of commit e9f0110, empty build folder,
8 threads, 31 minutes. Its stage inputs are those of S04 and S05, yet its
netlist is not: 51,302 cells against 51,297, setup +0.325 ns at slow and hold
+0.012 ns at fast in the flow's final report. So the flow does not repeat
exactly before detailed routing either.

The hand-off SDC writer was changed on this build (commit 88749e2). It keeps
the mode's budgets and names one register of each clock as the reference
pin, from ``flow/handoff_references.txt``, and it stops if that register
lies more than 20 ps from the mode's own reference at any corner.
``make handoff-references`` ranked every register by its worst offset over
both modes and the three corners:

.. list-table::
   :header-rows: 1

   * - Clock
     - Register
     - Worst offset
   * - clk_core
     - ``u_crossbar_east/g_bank[2].read_data_q[31]``
     - 0.6 ps
   * - clk_cfg
     - ``u_regs/request_tiles[11]``
     - 12.6 ps

No clk_cfg register came within 5 ps at every corner. Sign-off's helper
takes ``request_tiles[11]`` at the slow and fast corners and
``request_centre[7]`` at the typical one, where the 113 clk_cfg registers
fall in another order. On run T01's database the best clk_core register had
been 1.4 ps off, and that same register was 36 ps off on S06, so a name
serves only builds whose clock tree is close to the one it was picked on.

Each mode's SDC was written in three single-corner sessions with the same
text, and read back in ``sta`` at each corner. The worst slacks agreed with
the mode's own SDC within 0.6 ps, except the clk_cfg outputs at the
typical corner of the shift mode (+12.6 ps, the reference offset).
``make handoff-check-fail`` passed, including a new case where a clk_cfg
register given as the clk_core reference stops the writer (-1.58 ns off).
The views were committed from this build (commit 6c50df2).

S07: release candidate, stopped in the hand-off views
-----------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 6c50df2
(S06's views), empty build folder, started 12:29 UTC. The flow reached GDS
(setup +0.247 ns at slow and hold +0.011 ns at fast in its final report) and
``make handoff`` stopped on the SDC check of the functional mode at slow, so
sign-off did not run:

.. code-block:: text

   PASS slack.input_setup: 0.2903 ns here, 0.2988 ns with the mode's SDC (-0.0085)
   FAIL flow.setup: 0.2903 ns here, 0.247 ns in the flow's final report (+0.0433)

The worst setup path came from an input port in this build. The finish
session had read the SDC before extraction, so the port budgets referred to
the register nearest the mean of the estimated clock arrivals, not of the
extracted ones, and the flow's figure was 52 ps below the mode's SDC timed
alone. The final report now runs in a session of its own that reads the
SPEF before the SDC (``flow/final_report.tcl``, commit b74d123). On S07's
database it gives +0.299 ns, against +0.2988 ns for the mode's SDC alone.
The check then compared the hand-off SDC with the flow's figure within
5 ps, although the hand-off reference register lay 8.5 ps from the mode's
in this build; it now allows the reference offset there too, as it already
did against the mode's SDC.

With those two changes ``make handoff`` completed on S07's build. The LEF
and both SDC views equalled the committed ones byte for byte, and
``signoff run signoff/rcor.toml --only rebuilt`` failed the three Liberty
views (141 to 170 entries outside 1% and 0.5 ps, such as the clk_cfg
clock-to-output at fast, 0.3357 against 0.3401 ns).

Cause. S06 and S07 were identical through ``clock_tree.odb`` and went apart
in ``cts.odb``. Written out as DEF, the two differ only in the pin order of
22 of the useful-skew nets (``skew_clock_*``), whose members are the same.
The stage sorted the timer's pin handles, which sort by address, and the
addresses change from session to session. Global routing took the pins in
that order, and from there the routes, the repairs after global routing
(51,302 cells in S06, 51,293 in S07) and every timing figure differed. The stage now takes
groups and registers in name order (commit b5db5da). S03, S04 and S05 had
happened to get one order.

S08 and S09: two clean builds of one commit
-------------------------------------------

``make flow-route`` in two clean clones of commit b5db5da, side by side,
8 threads each. Every stage database from synthesis to ``final.odb`` is
byte for byte the same in both, as are ``final.v`` and the extracted SPEF
apart from its date line. The GDS differs only in its time stamps. The
global-route database differs in bytes, but its DEF and every later stage
are identical. The flow's final report of both:

.. list-table::
   :header-rows: 1

   * - Figure
     - S08 and S09
   * - setup WNS, slow (ns)
     - +0.328
   * - setup WNS, fast (ns)
     - +2.831
   * - hold, fast and slow (ns)
     - +0.006, +0.067
   * - SRAM input hold, slow and fast (ns)
     - +0.404, +0.135
   * - cells without fill, area (um2)
     - 51,290, 730,439.3

S06's clk_cfg reference register lay 21.9 ps from the mode's own on this
tree, so ``make handoff`` stopped, as it should. ``make handoff-references``
picked ``u_regs/request_centre[7]`` (0.0 ps) and
``u_crossbar_east/g_bank[2].read_data_q[27]`` (0.9 ps), and the views were
committed from S08 (commit 6a9d2af). ``make handoff`` on S09's build then
passed ``signoff run signoff/rcor.toml --only rebuilt`` against them, all
six items.

S10: release 1.0
----------------

Commit 6a9d2af, release 1.0 (the repository carries no tag for it): the flow
of b5db5da with S08's views. In a clean clone with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt the block from synthesis to GDS in 22
minutes on 8 threads and wrote the hand-off views. Its sign-off step stopped
at once with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``, because ``--release`` and
``--record`` do not go together; the project's scripts of that invocation
passed. The routed database is byte for byte S08's, and every hand-off view
equals the committed one byte for byte.

In the same clone, a plain ``make signoff`` then rebuilt nothing (every
stage signature matched) and ran the sign-off command with ``--record``,
in 32 minutes, of which DRC took most. At the same time
``signoff run signoff/rcor.toml -j 8 -D flow=build/flow --release --out
build/signoff/release`` ran over the same build. Both ended with SIGNOFF
PASS, and every project script passed (slice check, measures, pass latency
of 11 cycles, four-state and scan shift simulations). The ``--release`` run
ran 590 of the DRC deck's rules, leaving out the kit's extra rules for a
block of over 10,000 cells. The ``make signoff`` run ran all 862. The record
``runs/signoff.csv`` is this run's. ``make signoff-release`` now runs the
release bars apart, and ``SIGNOFF_FLAGS`` is gone.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  placement    3 of 3 items passed, 31 s
   PASS  crossings    6 of 6 items passed, 62 s
   PASS  antenna      1 of 1 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  bench        12 of 12 items passed, 100 s
   PASS  electrical   19 of 19 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 117 s
   PASS  corners      12 of 12 items passed, 121 s
   PASS  slack        39 of 39 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 127 s
   PASS  macros       7 of 7 items passed, 210 s
   PASS  clocks       16 of 16 items passed, 211 s
   PASS  constrained  19 of 19 items passed, 211 s
   PASS  exceptions   3 of 3 items passed, 213 s
   PASS  sdc          21 of 21 items passed, 213 s
   PASS  routing      6 of 6 items passed, 252 s
   PASS  power        4 of 4 items passed, 259 s
   PASS  gatesim      16 of 16 items passed, 266 s
   PASS  ir           2 of 2 items passed, 328 s
   PASS  lvs          10 of 10 items passed, 444 s
   PASS  rtl          7 of 7 items passed, 489 s
   PASS  mutants      2 of 2 items passed, 492 s
   PASS  drc          3 of 3 items passed, 1902 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rcor: 30 passed; not applicable: frozen, levels, faults, record

The ``--release`` run over the same build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 230 s
   PASS  drc          3 of 3 items passed, 427 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rcor: 31 passed; not applicable: frozen, levels, faults

Figures of S10 against S03, sign-off's:

.. list-table::
   :header-rows: 1

   * - Figure
     - S03
     - S10
   * - setup WNS, slow (ns)
     - +0.306
     - +0.328
   * - hold, fast (ns)
     - +0.008
     - +0.006
   * - hold, typical and slow (ns)
     - +0.034, +0.062
     - +0.029, +0.067
   * - clock slew, typical (ps)
     - 128
     - 128
   * - cell area (um2), cells
     - 730,461, 51,297
     - 730,439, 51,290
   * - power, typical (mW)
     - 68.4
     - 68.4
   * - IR drop, VDD and VSS
     - 0.16%, 0.16%
     - 0.16%, 0.16%
   * - LVS instances
     - 136,377
     - 136,370

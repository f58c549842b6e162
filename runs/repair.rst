Runs of releases 1.4 and 1.5, the port repairs
================================================

Releases 1.4 and 1.5 are new layouts of the port repairs (``repair/rtl.patch``): release 1.4 is
``make repair-flow`` at 8 threads, release 1.0's flow on release 1.1's sources with the repairs,
and release 1.5 is ``make lp-repair-flow`` at 6 threads, release 1.3's flow on release 1.3's sources
with the repairs. Setup is at the slow corner with 5% derates and 0.23 ns of uncertainty, hold at
the fast corner, as the flow's stage summaries read them (``build/repair/flow/reports/STAGE.txt``,
``build/lp_repair/flow/reports/STAGE.txt``); sign-off figures come from ``signoff run``.

Synthesis
---------

The repairs add two registers, ``u_cdc/core_alive_q`` and ``u_cdc/cfg_alive_q``, and change a few
gates of the sequencer, the result unit and the crossing. Release 1.4 has 37,342 logic cells at
synthesis against release 1.1's 37,221, and release 1.5 41,577 against release 1.3's 41,604 (the
flat synthesis maps the changed cones a little differently).

R1: release 1.4's global route stops on a new buffer
----------------------------------------------------

Release 1.0's global route stage buffers constant nets of more than eight loads after the repair
rounds. In R1 it stopped on the third such net::

    global_route: u_crossbar_east/_0762_, constant 1, drives 20 pins, split in groups of six
    [ERROR DRT-0073] No access point for u_crossbar_east/fanout_split_630711/X (sg13g2_buf_4).

With the routed parasitics active, each ``insert_buffer`` routes the new net at once, before the
buffer has been placed and legalized, and the router's pin access found no access point at the
buffer's first location. Release 1.0's layout passed the same code by the luck of its positions.
Release 1.4's own global route stage (``flow/repair/global_route.tcl``) inserts the buffers on
placement parasitics inside an incremental route, which routes their nets once they are legalized.

R2 and R3: hold at one scan input, and the pins
-----------------------------------------------

R2 routed with setup +0.185 ns and fast hold -0.005 ns, on the scan input of
``g_lane[1].u_lane/out_saturations[0]`` from ``u_peak/g_slot[0].imaginary_low_square_q[4]``, where
release 1.0's layout has +0.006 ns at its worst. Release 1.0's flow has no post-route repair in its
chain, so R3 added the grade's two rounds (``FINISH_FROM = repair2``): 30 cells added and 10 resized
in the first, nothing in the second, and the final report read setup +0.181 ns and hold +0.031 ns.

R3's sign-off passed every check but the frozen table, which found 137 signal pins moved and 134
out of order against release 1.0's database. Release 1.0's flow places the pins by the netlist, so a
new netlist places them anew. R4 takes release 1.1's pins from the grade's pin list with the grade's
global placement stage (``flow/repair`` links both), as release 1.2 does.

R4: the four-state simulation on the new netlist
------------------------------------------------

R4 placed release 1.1's 229 pins as release 1.1 has them, routed with setup +0.260 ns and fast
hold +0.027 ns, and ended its repair rounds at +0.260 ns and +0.031 ns. Its sign-off passed the
frozen table (4 of 4) and every check that ran before it was stopped for R5. The project's
four-state simulation failed on R4's synthesized netlist, with STATUS read as ``0x000000X3``::

    fourstate: ERROR STATUS 0x000000X3, expected 0x00000003
    fourstate: unknown control outputs 0, unknown cfg_rdata under cfg_ack 16, outputs off their reset values 0, handshake errors 1

SATURATED was unknown because the result unit's gated clock was: its enable takes the
sequencer's saturation events, and ``saturation_events[1]`` took an unknown value from the sum of
the lanes' saturation flags. The lanes' output flag registers have no reset, and this netlist
maps the sum as ``a21oi(lane_valid_q[0], lane_out_saturations[1], lane_out_saturations[3])`` and
on, so an unknown flag of an idle lane reaches the sum through a gate that its valid does not
control. The sign-off's equivalence check passed on the same netlist, so the function is right
and the unknown is the simulation's pessimism, but the check holds every netlist to it: release
1.1's netlist happens to mask the flags. R5 resets the lanes' two output flags as their valid is
reset (``repair/rtl_1.4.patch``, release 1.4 only), and the four-state simulation passed on its
synthesized netlist (3 of 3 runs) before the layout started.

Q1: release 1.5's repair rounds end short of setup
--------------------------------------------------

Q1 routed with setup -0.502 ns, and the two repair rounds took it to -0.356 ns, on three registers
of lane 0's butterfly difference::

    g_lane[0].u_lane/diff_im_q[15]$_DFF_P_/D    8.71    9.07   -0.36 (VIOLATED)
    g_lane[0].u_lane/diff_im_q[14]$_DFF_P_/D    8.65    8.69   -0.04 (VIOLATED)
    g_lane[0].u_lane/diff_im_q[13]$_DFF_P_/D    8.65    8.66    0.00 (VIOLATED)

The data path is the lane's 16-bit adder from ``in_b_im_q[1]``, and the capture clock arrives 0.25 ns
ahead of the launch clock (2.452 against 2.697 ns at the slow corner), since the two registers hang
on different branches of the lane's gated tree. The outgoing paths of ``diff_im_q[15]`` have 1.84 ns
to spare and its input 0.36 ns of hold at the fast corner. With the slack before them below zero,
the clock tree sizing (-0.382 ns) and the hold delay move (-0.360 ns) were both rolled back by their
guards, so Q1 would also have lost release 1.3's clock tree power saving.

Q2 adds ``flow/repair/skew.tcl`` after the second repair round and again after the power recovery:
each register that ends a path under +0.12 ns, whose outgoing paths have 1.0 ns to spare and whose
input has 0.25 ns of hold, gets a delay cell and a buffer ahead of its clock pin, the smallest delay
cell that brings its path over the target while its outgoing paths keep it; hold is repaired off the
setup-critical nets, and the stage rolls back unless its extracted slacks are no worse than its input's.
A trial of the first version of the stage on Q1's repaired database (two groups, ``diff_im_q[13]``
left out for its 1.47 ns of outgoing slack) read -0.002 ns before routing and -0.004 ns once
routed and extracted, and fast hold 0.043 and 0.027 ns.

In Q2 the first skew stage took setup from -0.356 to +0.090 ns, but its hold repair, at a margin
of 0.04 ns, left +0.043 ns before routing and +0.024 ns once the new nets were routed, under the
release's hold goal of +0.027 ns, so the stage rolled back::

    skew: rolled back: slow setup 0.090 ns (before -0.356), hold 0.024 fast and 0.134 slow (floor 0.027), 0 routing violations

The rollback copied the input database with its old time, which left the next stage looking up to
date; the stage now gives the copies the current time. Q3 repairs hold to 0.07 ns in the stage,
and the first skew stage was kept::

    skew: kept: slow setup 0.091 ns, hold 0.051 fast and 0.215 slow

The clock tree sizing then kept its result (+0.035 ns, fast hold +0.028 ns), the hold delay move
took setup back to +0.144 ns, the power recovery resized 10 cells, and the second skew stage found
no register under its target and only repaired hold to its margin:

.. list-table::
   :header-rows: 1

   * - Stage of Q3
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - Second repair round
     - -0.356
     - +0.035
   * - Skew (five registers of lane 0, among them ``diff_im_q[13]`` to ``[15]``, in two groups, one behind sg13g2_dlygate4sd3_1 and one behind sg13g2_dlygate4sd1_1)
     - +0.091
     - +0.051
   * - Clock tree sizing (1,279 buffers to sg13g2_buf_8)
     - +0.035
     - +0.028
   * - Hold delay move
     - +0.144
     - +0.040
   * - Power recovery
     - +0.144
     - +0.040
   * - Second skew stage
     - +0.149
     - +0.043
   * - Sign-off
     - +0.152
     - +0.043

R5 and Q3: sign-off
-------------------

R5 routed with setup +0.333 ns and fast hold +0.011 ns; its repair rounds added 10 cells and took
hold to +0.032 ns. Its sign-off (``runs/repair/signoff_r5.txt``) ended with ``SIGNOFF PASS
rcor_repair: 32 passed``: setup +0.337 ns, hold +0.032 ns, power 68.12 mW, clock slew 136.8 ps,
frozen 4 of 4. Q3's (``runs/repair/signoff_q3.txt``) ended with ``SIGNOFF PASS
rcor_f150_lp_repair: 32 passed``: setup +0.152 ns, hold +0.043 ns, power 82.28 mW, clock slew
118.5 ps, frozen 4 of 4. The project's scripts passed on both (``runs/repair/scripts.txt``) but
``make lp-repair-bank-power``, which puts release 1.5 at 98.16 mW with each bank port's enables as
one net, over the 88.0 mW ceiling; ``signoff/pending`` lists it.

The frozen references were built beside R5 and Q3: release 1.0's database came out byte for
byte as S13's (SHA-256 887c48e9...), and release 1.2's too (c60563f5...). Release 1.3 was rebuilt
for its power run, also byte for byte (55ea76e7...).

S14, V14 and V15: the clean rebuild and the release bars
--------------------------------------------------------

Run S14 is ``make signoff`` of commit 5a18685 in a clean clone with an empty build folder and an
empty HOME. Its three chains rebuilt release 1.0 (routed database SHA-256 887c48e9...), the release
1.1 ECO (fad75631...), the 150 MHz grade (c60563f5...), release 1.3 (55ea76e7...) and release 1.4
(a7e34fa6...), each byte for byte as S13 or R5 had built it, and release 1.4's hand-off LEF,
Liberty and SDC views came out equal to ``handoff/1.4``. S14 was stopped after 3 hours 1 minute, in release 1.5's synthesis, since that flow (about two and
a half hours at that load) could not end in the time left, so its sign-off step and the project's
scripts did not run; the release bars were run on its database of release 1.4 by hand instead.

Run V14 is ``signoff run signoff/rcor_repair.toml --release`` over S14's database of release 1.4
(``runs/repair/release_v14.txt``). It ended with ``SIGNOFF PASS rcor_repair: 33 passed; not
applicable: levels`` after 1,503 s, with its figures equal to R5's (setup +0.33665 ns, hold
+0.031976 ns, 68.118 mW), its record check 16 of 16 against ``runs/signoff.csv`` and its rebuilt
check 6 of 6. Run V15 is the same for release 1.5, at commit 768e06d over run Q3's database, which
was built at commit ec3407a (``runs/repair/release_v15.txt``): ``SIGNOFF PASS rcor_f150_lp_repair:
33 passed; not applicable: levels`` after 1,919 s, figures equal to Q3's (setup +0.15181 ns, hold
+0.043088 ns, 82.277 mW), record 16 of 16 and rebuilt 6 of 6. V15 does not change release 1.5's
state: the project's bank power figure (98.16 mW) is still over the 88.0 mW ceiling
(``signoff/pending``, row ``lp-repair-bank-power``). The project's scripts were not run again on
S14's database of release 1.4, which is byte for byte the one on which they passed in R5.

Run B15 is ``make lp-repair-flow`` in S14's clone after S14 was stopped (commit 5a18685, release
1.5's flow folder emptied first, an empty HOME). Every database that it wrote from synthesis to the
last stage came out byte for byte as Q3's, except ``global_route.odb``, which differs from
Q3's in 386 bytes while the DEF and the route guides written from the two are equal, and the routed
database after it is equal again (``route.odb`` 91d21139..., ``repair2.odb`` 9f671fe6...,
``skew.odb`` 4b82b180...). Its final database (7e9c00ec...) equals Q3's, so release 1.5 is rebuilt byte for byte from
a clean checkout, and V15's verdict holds for that rebuild. B15 was stopped once its final
database was written, so its GDS, hand-off views, sign-off and project scripts were not run.

Cavite-RCOR 150 MHz grade
=========================

The 150 MHz grade is a second speed grade of the correlator, released as
1.2. It runs clk_core at 6.666 ns and keeps everything else that the
specification gives: release 1.1's function, the same ports and registers,
clk_cfg at 50 MHz, the port budgets in ns on the same edges, scan shift at
25 MHz on four chains, the pass latency limit of 12 cycles and the tile limit
of 9,800 cycles. It is a drop-in replacement of releases 1.0 and 1.1, so you
place it on the same die (3,175.20 x 793.80 um) with the same pins, in the
same places and order. The SRAMs stay in the two rows along the long edges.

The grade is a new implementation from synthesis. Its RTL is release 1.1's
with the changes below, kept as a patch (``f150/rtl.patch``) on top of release
1.1's patch, and its flow is release 1.0's stages run with the grade's clock,
synthesis settings and a post-route repair stage.

Release 1.1 at 6.666 ns
-----------------------

Release 1.1's routed database was timed at 6.666 ns with the grade's SDC
(``constraints/f150/rcor_func.sdc``), one corner a session, on its extracted
parasitics (``scripts/f150/time_release.tcl``). Setup at the slow corner
fails by 0.52 ns, with a total of -17.70 ns over 110 endpoints. Hold is
unchanged by the period (+0.12 ns slow, +0.03 ns fast), and the fast corner
has +1.98 ns of setup slack.

.. list-table:: Setup at the slow corner, release 1.1's routed database at 6.666 ns
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack (ns)
     - Cause
   * - Lane byte products (edge 6, ``half_*_q``)
     - 53
     - -0.52
     - A 16 x 8 Booth product in one cycle, about 27 gates, behind 0.74 ns
       of fanout buffering on the twiddle and difference registers
   * - Lane add, round and saturate (edge 8, ``result_*_q``)
     - 37
     - -0.39
     - A 33-bit three-operand add, then rounding, overflow detection and the
       saturation select in the same cycle
   * - Formatter valid inputs (``loading_q``, ``write_valid``, ``ready_q``,
       and the sequencer's ``framing_events_q``)
     - 6
     - -0.50
     - ``ref_valid`` arrives 3.0 ns into the cycle and passes about ten gates,
       with weak drivers, before the pair state registers
   * - Peak tracker squarers (``real_low_square_q``, ``imaginary_low_square_q``,
       ``real_cross_q``, ``neighbour_power_q``)
     - 14
     - -0.31
     - The sample pick (a multiplexer from ``capture_pick_q``) and a 16-bit
       square in one cycle
   * - Lane product join (edge 7, ``product_*_q``)
     - 0
     - +0.24
     - A 32-bit add
   * - Peak tracker argmax, fits and divider (``power_q``, ``best_power_q``,
       ``peak_address``, ``curvature_q``, ``quotient_q``)
     - 0
     - +0.01
     - Compare and subtract chains, within a few gates of the period
   * - Crossbar read address and clock-gate enables (``read_addr_q``,
       ``clock_enable_q``)
     - 0
     - +0.01
     - The request match across four requests, then the address select
   * - Bank read data (SRAM ``A_DOUT`` to ``read_data_q``)
     - 0
     - +1.22
     - The SRAM's clock-to-output (5.58 ns here), met because the memory
       tree clocks the banks 0.69 ns ahead of the registers
   * - Result and register ports
     - 0
     - +1.32
     - Registered outputs

Budget
------

A register-to-register path at the slow corner has 6.666 ns less the setup
uncertainty (0.23 ns), the scan flop's setup (0.33 to 0.35 ns), its
clock-to-output (about 0.68 ns) and 5% of late derate on the rest, which
leaves about 5.1 ns for logic and wire. An input on the north edge, with its
3.0 ns budget, leaves about 3.0 ns to the first register. The SRAM read path
has no room for logic: the read data must be registered at the bank's pins,
as it is today, and the memory tree must keep clocking the banks at least
0.5 ns ahead of the registers that take their data.

The grade is built to reach within 5% of the period (0.33 ns) at placement,
before any repair, with scan flops, clock gates, OCV and uncertainty in, and
to leave the rest to the flow's repair.

.. list-table:: Fix of each class
   :header-rows: 1

   * - Class
     - Fix
     - Cost
   * - Lane byte products
     - Form each 16 x 16 product from four 16 x 4 nibble products at edge 6,
       join them into the two byte products at edge 7 and into the product
       at edge 8. A nibble product is two Booth partial products, against
       four for a byte product. The pass latency goes from 11 to 12 cycles,
       the limit, which is the one free cycle of the pass.
     - About 370 flops a lane for the nibble products
   * - Lane add, round and saturate
     - Register the 33-bit sum with its rounding constant at edge 9, and round
       and saturate it ahead of the output register at edge 10, whose stage
       held only the output select and the top-bit flag
     - 32 flops a lane for the wider sum
   * - Formatter valid inputs
     - Form the next load state (loading, ready, beat valid) for each of the
       four pairs of stream valids, and select one by the valids last. The
       sequencer's abandon no longer waits for this cycle's beats, which the
       formatter now applies itself.
     - None in cycles or flops
   * - Peak tracker squarers
     - Move a neighbour's bin into bin 0 as the captured group is registered,
       and move a window group's bins 2 and 3 down into bins 0 and 1 on the
       edge after, so that the squarers start from bins 0 and 1 with no
       select. An assertion checks that no group is captured on that edge.
     - Two flops fewer (the pick register)
   * - Sequencer
     - Carry requests and lane valids to edge 10, gather the lane outputs at
       edge 11 and drain each pass for 12 cycles
     - About 50 flops
   * - Lane joins at edges 7 and 8 (found in runs A5 to A7)
     - Add each join in conditional sums of 8-bit segments, each segment a
       module of its own (``rcor_lane_segment``), so that the longest carry
       chain is one segment's and synthesis can neither share a segment's two
       sums nor map the join as one ripple chain. The join at edge 8 stores a
       product that the add stage negates as its inverse, so that the add at
       edge 9 starts from the product registers.
     - 17,300 um2 at synthesis against run A2's RTL; no flops or cycles
   * - Near-zero classes
     - Left to the flow's repair at the grade's period (the sequencer's
       ``framing_events_q`` from ``ref_valid``, -0.08 ns, and
       ``neighbour_power_q``, -0.06 ns, in release 1.1's database)
     - None

The changes add about 850 flops in all. The extra lane cycle lengthens every
pass by one cycle. The 20 forward passes, the product pass and the 10 inverse
passes then take 12 cycles more in all, so a tile pair takes at most 9,463
cycles against the limit of 9,800, and the bench's workload run measures
9,438 (9,426 in release 1.1). At the ports, the product pass and the
saturations that SAT_COUNT takes move by one and two edges (edge 5,135 + s
and 5,147 + s after the last beat), and each result comes 12 cycles later
after its pair's last beat. The design plan gives the grade's pipeline and
schedule (Engine and schedule, The 150 MHz grade).

Area
----

The grade keeps the 133 MHz die, whose core (3,156.00 x 778.68 um) was sized
from release 1.0's logic at 52% starting utilization. The grade's logic is
larger. Release 1.1's RTL synthesized with the grade's settings gives
496,772 um2 (run B0), 9,000 um2 less than release 1.0's 506,029 because
optimization across module boundaries folds the crossbars' constants. The
grade's changes add 68,900 um2 to that, most of it in the 850 flops and the
adders that join the nibble products. At synthesis the grade has 41,208
logic cells and 582,962 um2 (run A8), so with the SRAMs' 770,133 um2 it
starts at 55.1% of the core. The
drop-in footprint comes first, so the die is not resized. The grade's
floorplan check uses a window of 52% to 56% in place of the 133 MHz one of
50% to 54%, and the placement and final windows are unchanged (at most 70%
and 75%). The outline that synthesis computes for a new die is not used.

The RTL changes are ``f150/rtl.patch`` on release 1.1's sources, and the
bench's two schedule constants for the CLEAR collision run are
``f150/bench.patch``. ``make f150-bench`` runs the sign-off command's bench at
6.666 ns on the patched sources. Without the bench patch its CLEAR run fails
(SAT_COUNT expected 1, seen 3), so that run sees the moved edge.

Results
-------

With the first changes the grade's placement reached -0.08 ns at global
placement and +0.04 ns after detailed placement, with ideal clocks (run A2),
against the goal of 0.33 ns. Routed, run A4 met setup by 0.034 ns and hold
by 0.031 ns, and failed only the port skew of two scan chain ends. After
the fix of that cause in the clock tree stage, runs A5 and A6 missed setup by
0.16 to 0.24 ns on the lanes' byte joins at edge 7, and A7's carry-select
joins were still mapped with a 16-bit ripple chain in their upper halves.
Synthesis maps with ABC's area script, which ignores the delay target, so
every add inside a module becomes a ripple chain; the joins are therefore
built from 8-bit segment modules (run A8). In A8 the lanes left the
critical list, the post-route repair sized cells only, and the flow's final
report read +0.109 ns of setup and +0.037 ns of fast hold.

Release 1.2 is that RTL and flow at commit 7dbf281. Its release run S12
rebuilt A8's routed database byte for byte and signed it off: setup
+0.109 ns at the slow corner, on a crossbar-to-peak path
(``u_crossbar_east/g_bank[0].data_route_q[2]`` to
``u_peak/capture_data_q[0]``), hold +0.037 ns at the fast corner, 95.7 mW
on the workload at the typical corner, and 66.5% of the core after routing.
The runs are recorded in Runs of the 150 MHz grade, and the release's
figures in Cavite-RCOR release notes.

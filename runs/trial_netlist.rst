Trial netlist and placement (P01, P02)
======================================

The first full synthesis of the RTL and its placement on the designed
floorplan decided the multiplier mapping and the sizing parameter.

Cell count by unit
------------------

P02's synthesis (ORFS, ``ABC_AREA = 1``, Booth multipliers, buffers and ties
not counted, from ``scripts/count_cells.py``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Flops
     - Area (um2)
   * - lane 0, lane 1
     - 7,222 and 7,235
     - 503 each
     - 90,174 and 90,461
   * - twiddle tables (two)
     - 194 and 188
     - 0
     - 1,611 and 1,584
   * - peak tracker
     - 8,476
     - 747
     - 108,554
   * - crossbars west and east
     - 3,367 and 3,399
     - 376 each
     - 41,958 and 41,247
   * - sequencer
     - 1,931
     - 679
     - 44,278
   * - crossing and register port
     - 933 and 186
     - 166 and 61
     - 14,472 and 4,084
   * - formatter, result
     - 403 and 398
     - 115 and 130
     - 8,816 and 9,575
   * - other (reset synchronizers, clock gates, top)
     - 161
     - 4
     - 1,752
   * - total
     - 34,093
     - 3,660
     - 458,580

The engine (lanes, twiddle tables, sequencer and crossbars) is 23,536 cells,
69% of the logic, against the plan's estimate of about 55%. The peak tracker
takes most of the rest, with its four parallel squarers.

Sizing
------

``LANES`` = 2 gives 34,093 logic cells, 3,093 above the 31,000 estimate. One
lane would remove about 7,400 (one lane and one twiddle table), giving about
26,700, 4,300 below. Two lanes are therefore nearest, and they are also the
only value that meets the 9,800-cycle goal, so ``LANES`` stays at 2.

Multiplier mapping
------------------

P01 used the flow's stock operator mapping. Placement ended at WNS -0.65 ns,
TNS -6.38 ns, every failing path in a lane's partial-product stage (edge 5 to
edge 6)::

  Startpoint: g_lane[1].u_lane/twiddle_im_q[3]$_DFF_P_
  Endpoint: g_lane[1].u_lane/product_ii_q[30]$_DFF_P_
  ...
                                     7.539   data arrival time
                           -0.398    6.890   library setup time (sg13g2_sdfrbpq_1)
                                    -0.649   slack (VIOLATED)

The path is a plain array multiplier, about 50 cells deep, and the scan flop's
0.4 ns setup time is part of the loss. For P02 the synthesis maps the
multipliers with Booth encoding and the carry chains with Kogge-Stone adders
(``SYNTH_OPERATIONS_ARGS = -booth -extra-map lcu_kogge_stone.v``). That
removed 5,300 cells (13%) and brought placed WNS to -0.28 ns and TNS to
-1.92 ns, with 22 failing endpoints, all still in the lanes' product
registers (``g_lane[0].u_lane/product_rr_q[29]`` is the worst).

.. list-table::
   :header-rows: 1

   * - Figure
     - P01
     - P02
   * - Logic cells
     - 39,393
     - 34,093
   * - Cell area at synthesis (um2)
     - 508,049
     - 458,580
   * - Core (um)
     - 3,126.72 x 786.24
     - 3,064.32 x 771.12
   * - Utilization after placement
     - 57.7%
     - 57.1%
   * - Placed WNS at slow (ns)
     - -0.65
     - -0.28
   * - Placed TNS at slow (ns)
     - -6.38
     - -1.92

P02 meets the trial bar (WNS at least -0.376 ns, 5% of the period) at
placement, with scan flops, clock gates, 5% derates and 0.23 ns uncertainty
in. The remaining 0.28 ns sits in the lanes' multiply stage, which is the
first place to use one of the two spare pipeline edges if the clock tree and
routing take more than they give back.

Not checked in these runs
-------------------------

Hold before the clock tree reads -0.72 ns at the SRAM ``B_DIN`` pins, which
is the case that bringing the SRAM clocks ahead of the slices is meant to
fix; it is not a target at placement. The scan chains are not stitched, so
7,320 scan pins float and are not timed. No IR-drop analysis, clock tree,
routing or extraction was run. P01 synthesized a working copy of the peak
tracker from before its final commit (9b0bfa4), so its peak figures are not
those of any commit.

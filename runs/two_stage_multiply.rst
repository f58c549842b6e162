Two-stage lane multiply (P03)
=============================

P02 placed with WNS -0.28 ns, all 22 failing endpoints in the lanes'
``product_*_q`` registers: a 16 x 16 Booth multiply, launched from the
edge-5 registers, took the whole period with the scan flop's 0.4 ns setup
time. The gap was too large for sizing alone, and the plan kept two spare
pipeline edges for this case.

Change
------

Each of the four products ``x * y`` of a lane is now formed as
``x * y[15:8]`` (signed byte) and ``x * y[7:0]`` (unsigned byte) on edge 6,
and joined as ``(high << 8) + low`` on edge 7. Rounding and saturation move to
edge 8 and the lane output to edge 9. The sequencer carries the write address
one stage further, so the pass latency L is 11 cycles (limit 12) and each
pass that waits for a drain waits one cycle longer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - P02
     - P03
   * - Pass latency L (``scripts/latency.sh``)
     - 10
     - 11
   * - ``tile_cycles`` (bench ``workload``)
     - 9,414
     - 9,426
   * - Logic cells
     - 34,093
     - 37,307
   * - Flops
     - 3,660
     - 4,166
   * - Cell area at synthesis (um2)
     - 458,580
     - 506,029
   * - Core (um)
     - 3,064.32 x 771.12
     - 3,121.44 x 786.24
   * - Placed WNS at slow (ns)
     - -0.28
     - +0.11
   * - Placed TNS at slow (ns)
     - -1.92
     - 0.00

Each lane grew from 7,222 to 8,776 cells, because two 16 x 8 multiplies with
their own partial-product arrays map less tightly than one Booth 16 x 16, and
230 flops a lane hold the byte products. The worst path is now in the peak
tracker (``u_peak/capture_neighbour_q`` to a squarer register, +0.11 ns),
and the lanes have margin.

The bench passed all eight runs under ``signoff run --only lock,design,bench``
on this RTL, and the lane unit bench passed with its expected latency set to
five edges. The flow ran in a separate build folder (``build/flow-l11``) with
four threads, through detailed placement only. No clock tree or routing was
run on P03.

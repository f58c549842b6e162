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

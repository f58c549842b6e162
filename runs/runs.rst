Runs
====

Each row is one run of the flow on the full design. Setup figures are at the
slow corner (1.08 V, 125 C) with 5% derates and 0.23 ns setup uncertainty on
clk_core, with ideal clocks before the clock tree. Hold before the clock tree
is reported as the flow saw it and is not a target at that stage. Area is
standard-cell area without the SRAMs. A dash marks a figure that the stage
does not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Logic cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P01
     - 9b0bfa4 (peak tracker uncommitted)
     - detailed placement
     - 39,393
     - -0.65
     - -6.38
     - -0.72
     - \-
     - \-
     - 508,049 at synthesis
     - `P01 and P02 <trial_netlist.rst>`_
   * - P02
     - 8e19245
     - detailed placement
     - 34,093
     - -0.28
     - -1.92
     - -0.72
     - \-
     - \-
     - 458,580 at synthesis, 578,090 placed
     - `P01 and P02 <trial_netlist.rst>`_
   * - P03
     - 34448fe
     - detailed placement
     - 37,307
     - +0.11
     - 0.00
     - -0.72
     - \-
     - \-
     - 506,029 at synthesis
     - `P03 <two_stage_multiply.rst>`_
   * - S01
     - 875fa2c, stages as run (see record)
     - GDS, whole sign-off
     - 37,307
     - -1.109
     - -24.92
     - -0.012 (slow)
     - 0
     - 0
     - 689,858 routed
     - `S01 <first_signoff.rst>`_
   * - E01
     - 875fa2c
     - ECO on S01's route.odb, stopped in detailed route
     - 37,307
     - -5.551 before repair
     - \-
     - \-
     - \-
     - DRT-1010
     - \-
     - `S01 <first_signoff.rst>`_ (last section)
   * - E02
     - 875fa2c with fixes of this record
     - ECO, stopped in detailed route
     - 37,307
     - -1.109 before repair
     - \-
     - \-
     - \-
     - DRT-1010
     - \-
     - `S01 <first_signoff.rst>`_ (last section)
   * - E03
     - HEAD of this record's commit
     - ECO, stopped by hand
     - 37,307
     - -1.109 before repair
     - \-
     - \-
     - \-
     - 431,767 after iteration 1
     - \-
     - `S01 <first_signoff.rst>`_ (last section)
   * - S02
     - 66a76fc constraints, S01 layout
     - whole sign-off, --record
     - 37,307
     - -1.109
     - -24.92
     - -0.012 (slow)
     - 0
     - 0
     - 689,858 routed
     - `S02 <second_signoff.rst>`_
   * - T01
     - a4e379a
     - GDS, timing only
     - 37,307
     - -0.694
     - -8.145
     - -0.030 (slow)
     - 0
     - 0
     - 693,402 routed
     - `Closure runs <closure.rst>`_
   * - X1
     - e6d2ba2, RTL of a4e379a
     - global route, stopped by hand
     - 37,307
     - -2.621 after the first repair round
     - \-
     - \-
     - 0
     - \-
     - \-
     - `Closure runs <closure.rst>`_
   * - X2
     - 794e89b
     - GDS, whole sign-off
     - 37,180
     - +0.306
     - 0.00
     - +0.006 (fast)
     - 0
     - 0
     - 729,637 routed
     - `Closure runs <closure.rst>`_
   * - S03
     - a5f3555, clean checkout
     - GDS, whole sign-off, --record
     - 37,180
     - +0.306
     - 0.00
     - +0.008 (fast)
     - 0
     - 0
     - 730,461 routed
     - `Closure runs <closure.rst>`_
   * - S04
     - 7a44d83, clean checkout
     - GDS, whole sign-off, hand-off views
     - 37,180
     - +0.304
     - 0.00
     - +0.008 (fast)
     - 0
     - 0
     - 730,461 routed
     - `Closure runs <closure.rst>`_ (failed rebuilt only)
   * - S05
     - c24a225, clean checkout
     - GDS, whole sign-off, hand-off views (record written while it ran)
     - 37,180
     - met (slack check passed)
     - \-
     - \-
     - 0
     - not recorded
     - \-
     - `Closure runs <closure.rst>`_ (failed rebuilt on 4 SDC views)
   * - S06
     - e9f0110, clean checkout
     - GDS, hand-off views (no sign-off)
     - 37,180
     - +0.325
     - 0.00
     - +0.012 (fast)
     - 0
     - 0
     - 730,505 routed
     - `Closure runs <closure.rst>`_
   * - S07
     - 6c50df2, clean checkout
     - GDS; stopped in the hand-off views
     - 37,180
     - +0.299 (final report rerun after SPEF)
     - 0.00
     - +0.006 (fast)
     - 0
     - 0
     - 730,456 routed
     - `Closure runs <closure.rst>`_
   * - S08, S09
     - b5db5da, clean checkouts
     - GDS, hand-off views; identical databases
     - 37,180
     - +0.328
     - 0.00
     - +0.006 (fast)
     - 0
     - 0
     - 730,439 routed
     - `Closure runs <closure.rst>`_
   * - S10
     - 6a9d2af, clean checkout
     - GDS, whole sign-off and ``--release``
     - 37,180
     - +0.328
     - 0.00
     - +0.006 (fast)
     - 0
     - 0
     - 730,439 routed
     - `Closure runs <closure.rst>`_ (release 1.0)
   * - E1
     - af7d792 with the ECO uncommitted (committed as 620a726), on S10's database
     - release 1.1 ECO to GDS, sign-off checks without DRC and LVS
     - 37,221
     - +0.328
     - 0.00
     - +0.025 (fast)
     - 0
     - 0
     - 730,695 routed
     - `Release 1.1 ECO runs <eco1.rst>`_
   * - S11
     - b47b813 to df00da7, one clean clone
     - GDS of 1.0 and 1.1, both sign-offs, ``--release``
     - 37,180 and 37,221
     - +0.328 and +0.327
     - 0.00
     - +0.006 and +0.025 (fast)
     - 0
     - 0
     - 730,439 and 730,739 routed
     - `Release 1.1 ECO runs <eco1.rst>`_ (releases 1.0 and 1.1)
   * - B0
     - c892a34 (release 1.1's RTL, grade settings)
     - clock tree
     - 35,945
     - -0.34
     - -1.50
     - \-
     - \-
     - \-
     - 496,772 at synthesis
     - `Runs of the 150 MHz grade <grade_f150.rst>`_
   * - A1
     - d2e3f6f
     - clock tree
     - 39,720
     - -0.41
     - -5.17
     - +0.042 (fast)
     - \-
     - \-
     - 566,714 at synthesis
     - `Runs of the 150 MHz grade <grade_f150.rst>`_
   * - A2
     - adba0bd
     - global route (failed, overflow 42)
     - 39,618
     - +0.08 after the tree
     - 0.00
     - +0.043 (fast)
     - 42
     - \-
     - 565,629 at synthesis, 831,687 after the tree
     - `Runs of the 150 MHz grade <grade_f150.rst>`_
   * - A3
     - 5eac878, on A2's database from global routing
     - post-route repair
     - 39,618
     - +0.034
     - 0.00
     - -0.028 (fast)
     - 0
     - 0
     - 839,400 routed
     - `Runs of the 150 MHz grade <grade_f150.rst>`_
   * - A4
     - 58623c0, from A3's routed database
     - GDS, sign-off without record
     - 39,618
     - +0.034
     - 0.00
     - +0.031 (fast)
     - 0
     - 0
     - 839,459 routed
     - `Runs of the 150 MHz grade <grade_f150.rst>`_
   * - A5
     - 3d854ed
     - GDS (final report stopped)
     - 39,618
     - -0.161
     - -0.207
     - +0.031 (fast)
     - 0
     - 0
     - 839,588 routed
     - `Runs of the 150 MHz grade <grade_f150.rst>`_
   * - A6
     - 1bf4e32, from A5's routed database
     - post-route repair (second round stopped, RSZ-0074)
     - 39,618
     - -0.237
     - -0.389
     - +0.031 (fast)
     - 0
     - 0
     - \-
     - `Runs of the 150 MHz grade <grade_f150.rst>`_
   * - A7
     - 35837b1 with the carry-select joins uncommitted
     - GDS
     - 39,896
     - -0.530
     - -1.449
     - +0.031 (fast)
     - 0
     - 0
     - \-
     - `Runs of the 150 MHz grade <grade_f150.rst>`_
   * - A8
     - 6d99493 with the segment joins and the sizing-only repair, committed after the run
     - GDS, sign-off without record
     - 41,208
     - +0.109
     - 0.00
     - +0.037 (fast)
     - 0
     - 0
     - 863,168 routed
     - `Runs of the 150 MHz grade <grade_f150.rst>`_
   * - A9
     - A8 with the peak tracker's power sum in carry-save form, not committed
     - first post-route repair round (stopped)
     - 41,637
     - +0.234
     - 0.00
     - +0.030 (fast)
     - 0
     - 0
     - 586,310 at synthesis
     - `Runs of the 150 MHz grade <grade_f150.rst>`_
   * - S12
     - 7dbf281, one clean clone, uninterrupted
     - GDS of 1.0, 1.1 and 1.2, three sign-offs, ``--release``
     - 37,180, 37,221 and 41,208
     - +0.328, +0.327 and +0.109
     - 0.00
     - +0.006, +0.025 and +0.037 (fast)
     - 0
     - 0
     - 730,439, 730,739 and 863,168 routed
     - `Runs of the 150 MHz grade <grade_f150.rst>`_ (releases 1.0, 1.1 and 1.2)
   * - R1
     - uncommitted: release 1.0's flow on release 1.4's sources, as in 04ddb8f but for its global route stage
     - global route (stopped, DRT-0073)
     - 37,342
     - -0.33 before repair
     - \-
     - \-
     - 0
     - \-
     - 507,228 at synthesis
     - `Runs of releases 1.4 and 1.5 <repair.rst>`_
   * - R2
     - R1 with release 1.4's own global route stage
     - GDS
     - 37,342
     - +0.185
     - 0.00
     - -0.005 (fast)
     - 0
     - 0
     - 730,868 routed
     - `Runs of releases 1.4 and 1.5 <repair.rst>`_
   * - R3
     - R2 with the grade's post-route repair rounds
     - GDS, sign-off (failed on frozen pins)
     - 37,342
     - +0.181
     - 0.00
     - +0.031 (fast)
     - 0
     - 0
     - 731,403 routed
     - `Runs of releases 1.4 and 1.5 <repair.rst>`_
   * - R4
     - R3 with release 1.1's pins
     - GDS (four-state simulation failed)
     - 37,342
     - +0.260
     - 0.00
     - +0.031 (fast)
     - 0
     - 0
     - \-
     - `Runs of releases 1.4 and 1.5 <repair.rst>`_
   * - R5
     - ec3407a
     - GDS, sign-off with ``--record``
     - 36,663
     - +0.337
     - 0.00
     - +0.032 (fast)
     - 0
     - 0
     - 728,630 routed
     - `Runs of releases 1.4 and 1.5 <repair.rst>`_ (release 1.4)
   * - Q1
     - uncommitted: release 1.3's flow on release 1.5's sources, as in 04ddb8f
     - power recovery (stopped)
     - 41,577
     - -0.356
     - -0.59 after the first repair round
     - +0.035 (fast)
     - 0
     - 0
     - 873,004 at global route
     - `Runs of releases 1.4 and 1.5 <repair.rst>`_
   * - Q2
     - Q1 with the skew stage after the second repair round
     - skew stage (rolled back on hold)
     - 41,577
     - +0.090 in the rejected stage
     - \-
     - +0.024 (fast) in the rejected stage
     - 0
     - 0
     - \-
     - `Runs of releases 1.4 and 1.5 <repair.rst>`_
   * - Q3
     - ec3407a
     - GDS, sign-off with ``--record``
     - 41,577
     - +0.148
     - 0.00
     - +0.043 (fast)
     - 0
     - 0
     - 847,287 routed
     - `Runs of releases 1.4 and 1.5 <repair.rst>`_ (release 1.5)

The mutant equivalence proofs of each release are not flow runs; their runs
F01 to F05 are in `Mutant proof runs <formal.rst>`_.

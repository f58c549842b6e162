Release 1.1 ECO runs
====================

The release 1.1 ECO (``eco/README.rst``) was developed on run S10's routed
database in a build folder of its own (run E1) and then rebuilt from a clean
checkout with release 1.0 (run S11, Closure runs).

E1: the patch and its hold repair
---------------------------------

The cone script counted 125 cells to copy for 23 register and clock-gate
inputs, and one register (``u_sequencer/clear_q``) to remove, before any
physical run. The targets in ``signoff/rcor_eco1.toml`` were set from that
count.

The first patch run swept 219 cells, among them every ``clkload*`` cell of
the clock tree. Those balancing loads have an open output by design, so the
sweep read them as dead. The sweep now takes only cells whose every output
drives a net without loads, and the second run swept 94 cells: 73 of the old
counter and enable cones in ``u_result``, 14 top-level gates of the result
unit's clock enable, the two framing mask gates in ``u_sequencer`` and five
repair buffers. The patch then routed 191 nets again with no violation and no
antenna, in 5 minutes on 8 threads, and no frozen cell moved.

Extracted, the patched database met setup as S10 did, but hold at the fast
corner fell from +0.0056 to +0.0044 ns on the input path from
``meas_data[0]``::

    S10:  0.9728 ^ u_crossbar_east/g_bank[2].read_data_q[27]$_DFF_P_/CLK
          0.9728 ^ input external delay ... 0.0056 slack (MET)
    E1:   0.9717 ^ g_lane[0].u_lane/half_ir_low_q[13]$_DFF_P_/CLK
          0.9717 ^ input external delay ... 0.0044 slack (MET)

The data path is the same cell for cell. The port budget refers to the
register nearest the mean clock arrival, and removing ``clear_q`` moved that
mean enough for another register, 1.1 ps earlier, to be taken. A hold repair
on the extracted patch (``flow/eco1/repair.tcl``) was added. With a margin of
12 ps it inserted one delay cell at ``meas_data[0]`` and took the fast corner
to +0.011 ns, but the incremental detailed route also rewired the neighbouring
net ``u_crossbar_west/g_bank[0].sram_route_q[1]`` (5.76 to 5.23 fF at slow),
and the scan data path that it drives fell from +0.0674 to +0.0641 ns at the
slow corner, below S10. With a margin of 25 ps the repair gives the five
endpoints that lie near S10's worst hold a delay cell each, and no other
path lies near it.

.. list-table::
   :header-rows: 1

   * - Figure
     - S10
     - E1, patch only
     - E1, margin 12 ps
     - E1, margin 25 ps
   * - Setup, slow (ns)
     - +0.328
     - +0.328
     - +0.328
     - +0.328
   * - Hold, fast (ns)
     - +0.006
     - +0.004
     - +0.011
     - +0.025
   * - Hold, slow (ns)
     - +0.067
     - +0.066
     - +0.064
     - +0.125
   * - Cells added, removed
     - \-
     - 125, 95
     - 126, 95
     - 130, 95
   * - Nets routed again
     - \-
     - 191
     - 193
     - 353 (the sign-off command's count)

The sign-off command on E1 (frozen, equiv, slack, structure, crossings,
placement, size, coverage, gatesim, mutants, rtl and faults) passed every
one of those checks. Frozen found no moved or resized cell and 95 removed
cells, which its table lists. DRC, LVS, power and the hand-off views were
left to S11.

S11: release run of releases 1.0 and 1.1
----------------------------------------

S11 is ``make signoff`` in a clean clone of commit b47b813 with an empty
build folder. Release 1.0 came out byte for byte S10's routed database, and
the ECO's patch stage byte for byte E1's. The build then stopped twice in the
ECO's repair stage, and each fix was committed, pulled into the same clone,
and ``make signoff`` went on from the stages whose inputs had changed.

* The repair stage was the first of a clean build to write into
  ``build/eco/reports``, and detailed routing stopped on it::

      [ERROR ODB-0269] Unable to open /work/release11/build/eco/reports/eco_drc.rpt to write markers

  The stage now creates the folder (commit 5e6dd55).
* The ECO's sign-off then failed one check, every other one passing::

      FAIL  electrical   13 of 19 items passed
              fail fanout/func/slow_1p08V_125C: 2 pins over; worst eco_cell_22/Y 21 (at most 8), eco_cell_51/Y 14 (at most 8)

  The copied cones come from a netlist that no repair has seen, and E1 had
  run only the checks that do not include electrical limits. The repair
  stage now sets the library's fanout limit of 8 and runs repair_design on
  the extracted patch before the hold repair: 6 buffers on 3 nets
  (commit 0d73234). The result unit's Liberty arcs moved by a few tenths of a
  picosecond and ``res_ready``'s capacitance from 7.8 to 6.5 fF, so the
  committed views of release 1.1 were replaced by the ones this build made
  (commit df00da7).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Verdict of ``make signoff``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 32 passed
   * - Setup, slow (ns)
     - +0.328
     - +0.327
   * - Hold, fast, typical, slow (ns)
     - +0.006, +0.029, +0.067
     - +0.025, +0.070, +0.125
   * - Cells added, removed, moved
     - \-
     - 136, 95, 0
   * - Nets routed again
     - \-
     - 361
   * - DRC, LVS instances
     - 862 rules clean, 136,370
     - 862 rules clean, 136,392
   * - Power, IR drop
     - 68.43 mW, 0.16%
     - 68.43 mW, 0.16%

Every project script passed on both databases: slice check, measures, pass
latency (11 cycles), four-state and scan shift simulations. The fault of
``signoff/rcor_eco1.toml`` put release 1.0's counters back under the release
1.1 bench, and ``+test=clear`` failed on it as it must::

    BENCH FAIL 47297.6 ns: clear pair 0, CLEAR on edge 5146 after the last beat (product step 1): SAT_COUNT (register 007): expected 0000000000000001, seen 0000000000000000
    BENCH FAIL 71934.1 ns: clear pair 0, CLEAR on the result and framing edge: STATUS (register 001): expected 0000000000010010, seen 0000000000000000
    BENCH FAIL 72836.3 ns: clear pair 0, CLEAR on the result and framing edge: FRAME_COUNT (register 008): expected 0000000000000002, seen 0000000000000000
    BENCH FAIL: 5 errors in test clear

``make signoff-release`` on the same build gave ``SIGNOFF PASS rcor: 31
passed`` and ``SIGNOFF PASS rcor_eco1: 33 passed``, each record check 16 of
16 against ``runs/signoff.csv``.

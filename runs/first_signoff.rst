First whole sign-off run (S01)
==============================

The placed design of P03 (two-stage lane multiply) was taken through scan
stitching, the clock trees, global and detailed routing, fill and GDS, and
then through ``signoff run signoff/rcor.toml`` whole, with the flow folder
``build/flow-final`` (``-D flow=build/flow-final``). The run took 30 minutes
on eight threads, 29 of them in DRC. Its verdict was SIGNOFF FAIL, with every
miss listed in ``signoff/pending``.

The RTL was that of commit 34448fe (unchanged since). The stage scripts were
those committed in 875fa2c except for repair settings in ``flow/cts.tcl``,
``flow/global_route.tcl``, ``flow/report.tcl`` and ``flow/shift_hold.tcl``,
which were changed after this run's clock-tree and global-route stages had
run, and the two SDC items that the run itself asked for (scan port budgets
and the lockup latches' bound), which came after it. The ECO stage did not
exist yet. A rebuild from 875fa2c will therefore not give exactly these
figures.

What passed
-----------

lock, design, bench (eight runs, ``tile_cycles`` 9,426), coverage (99.77% of
lines, 99.69% of branches), mutants (28 of 30, and 15 of 20 in control
logic), gatesim on the synthesized and final netlists, size (37,307 logic
cells), equiv and rtl, structure, crossings (85 crossings, all listed),
placement, macros, grid, routing (0 opens, shorts or rule violations on
48,717 nets), antenna, power (69.2 mW on the workload at the typical corner),
ir (0.19% on VDD and 0.15% on VSS, limit 3%), drc (862 rules, 0 markers), lvs
(131,448 instances, 48,804 nets, 231 ports), corners, parasitics, sdc, goals.

What failed
-----------

::

  FAIL  slack        36 of 39 items passed
        fail setup/func/slow_1p08V_125C: -1.1086 ns (at least 0), g_lane[0].u_lane/twiddle_re_q[2]$_DFF_P_/Q
             to g_lane[0].u_lane/half_rr_low_q[22]$_DFF_P_/D; 97 of 8754 endpoints miss, by 24.92 ns in all
        fail hold/func/slow_1p08V_125C: -0.011924 ns (at least 0), u_crossbar_east/g_bank[0].write_data_q[29]$_DFF_P_/Q
             to u_bank_m2/u_sram/B_DIN[29]; 7 of 8748 endpoints miss, by 0.05058 ns in all
  FAIL  electrical   12 of 19 items passed
        fail slew/func/slow_1p08V_125C: 75 pins over; worst u_crossbar_east/_4489_/B 2.855 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 4 pins over; worst place14104/X 341.4 fF (at most 300)
        fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_in[3]
  FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 241.44 ps (at most 150), u_crossbar_east/g_bank[0].write_en_q$_DFF_PN0_/CLK
  FAIL  constrained  16 of 19 items passed
        fail input_delay/func: 4 inputs have no set_input_delay: scan_in[0] ... scan_in[3]
        fail crossings/func: clk_cfg to clk_core: no bound on the paths to u_cdc/response_data[1]$_DFFE_PP_/SCD, ...
  FAIL  exceptions   2 of 3 items passed
  ERROR record       runs/signoff.csv has no row for rcor

Diagnosis
---------

Setup was +0.075 ns after the clock tree and -0.29 ns at global route, by the
flow's own estimates, and -1.11 ns once the routed wires were extracted at
the maximum RC. The worst paths have slews of 0.6 to 0.9 ns on long routed
nets driven by single-strength cells (``twiddle_re_q[2]`` drives 131 fF at
0.83 ns), which the global-route estimate did not show. The failing groups
are the lanes' byte products, the peak tracker's squarers and the clock-gate
enables of the crossbars. A clock gate sits near the root of its tree
(``u_gate_crossbar_west`` takes its clock at 0.82 ns against 2.34 ns at the
launching register), so its enable path has 1.5 ns less than a register path;
its enable is decoded from the peak tracker's read request through the
sequencer and the crossbar.

The hold misses are seven SRAM write-data inputs at the slow corner, by at
most 12 ps, after the SRAM clocks were brought 1.0 ns ahead of their slice
registers (``final_clocks.txt``: SRAM pins 1.14 ns, registers 2.18 ns mean at
slow).

The scan port and lockup-latch items are SDC faults that this run showed:
false paths on the scan ports in func mode leave them unconstrained, and a
false path from the lockup latches removes the bound that a crossing needs.

Fixes that followed
-------------------

* ``constraints/rcor_func.sdc`` (875fa2c): scan ports timed with a 3.0 ns
  budget in func mode, the lockup latches bounded by ``set_max_delay
  -ignore_clock_latency`` with ``set_false_path -hold``.
* ``flow/eco.tcl`` (875fa2c): on the routed database, extract, buffer the
  scan inputs, repair slew, setup (0.15 ns margin) and hold (0.04 ns margin)
  against the extracted wires, unroute every net of a touched cell, and route
  again. Its run on this database is recorded in the run table when it ends.
* Not yet done: a registered enable for the crossbar clock gates, which
  would need an RTL change, and a repair of the one slow clock pin.

ECO trial (E01)
---------------

``flow/eco.tcl`` ran on S01's ``route.odb`` with the SDC of 875fa2c, which now
times the scan ports in func mode. Extraction read setup at -5.551 ns before
repair (the scan port budgets add paths that S01 did not time; the worst path
was not examined before the run stopped). The stage buffered the four scan
inputs, repaired slew, setup and hold (1,999 cells new, resized or moved;
3,455 nets unrouted for routing again) and then stopped in detailed routing::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(38.4, 144.4) end=(38.86, 144.48),
                   layer Metal2 on net u_bank_r0/tie_low_0_net
  ...
  Error: eco.tcl, 84 DRT-1010

All 62 such wires end at an SRAM pin row (y = 144.4 or 656.96 um), on tie and
slice nets; whether the repair touched them was not checked. Not yet
diagnosed; the stage is
kept out of the chain to ``final.odb`` until it routes.

Two more trials followed, each on S01's ``route.odb``:

* E02, with the wires of every net at an SRAM pin removed before routing:
  setup read -1.109 ns before repair once the scan inputs of chains 2 and 3
  were timed against clk_cfg (the -5.551 ns of E01 was ``scan_in[3]`` timed
  against clk_core into a clk_cfg flop). The repair touched 1,717 cells, and
  routing stopped again on DRT-1010, now at port pins (``cfg_rdata[0]``,
  ``res_data[46]``).
* E03, with the wires of port nets removed as well (4,409 nets): the first
  detailed-routing iteration ended with 431,767 violations, against 12,283 in
  the first iteration of the full route, and the run was stopped by hand as
  not converging. The incremental global route probably gave the freed nets
  no usable guides; this was not checked.

Useful skew and per-corner wire RC (T01)
----------------------------------------

After S02 the clock-tree stage gained useful skew (registers within 0.6 ns of
failing, whose outgoing paths have more than 1.5 ns to spare, get about
0.8 ns of clock delay; port registers excluded), and the stages before
routing scale wire capacitance by corner as sign-off extracts it (x1.12 slow,
x0.88 fast), so the flow's estimate reads what sign-off reads. A rebuild from
clock tree to fill in ``build/flow`` gave, by ``signoff run --only timing``
alone (no DRC, LVS or other group run): setup -0.694 ns at the slow corner
(37 endpoints, TNS -8.15 ns), SRAM input hold -0.030 ns slow and -0.009 ns
fast, router DRC 0, overflow 0. The electrical misses remain (80 slews,
7 capacitances). The pending rows still give S01's figures, since no whole run
has been made on this layout.

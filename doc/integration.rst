Cavite-RCOR integration
=======================

Cavite-RCOR (``rcor``) is a flat hard block for IHP SG13G2 with eight 256x32
two-port SRAMs in two rows along its long edges and the engine between them.
It takes two 32-bit sample streams on its north edge, gives a 64-bit result
stream on its south edge and is controlled through a register port on its
west edge. It runs on two asynchronous clocks, clk_core at 7.518 ns and
clk_cfg at 20 ns.

Six releases exist (Cavite-RCOR release notes). Release 1.1
(commit df00da7, run S11) differs from release 1.0 only in what a CLEAR does
to the counters in its own core cycle (Cavite-RCOR interface, Where requests
meet). It is an ECO on release 1.0's routed database: the outline, pins,
supplies, clock tree and every remaining cell stand where 1.0 has them, 136
cells are added and 95 removed, most of them around the result unit and five
hold delay cells on the paths nearest release 1.0's worst hold.
Its views are in ``handoff/1.1``, with a LEF and SDC views equal to 1.0's;
use them for a chip with release 1.1, and everything in this guide applies to
both releases. The figures below are release 1.0's.

Release 1.2 (commit 7dbf281, run S12) is the 150 MHz grade: clk_core at
6.666 ns, with release 1.1's function, a new implementation from synthesis
on the same die, with the same signal pins in the same places and order, so
it takes release 1.1's place. The sign-off command checked the ports, pins,
pin order and outline against release 1.1's routed database; the supply
grid is built by the same stage on the same die, but its straps were not
compared. Its views are
in ``handoff/1.2``; use them, with clk_core constrained at 6.666 ns, for a
chip with the fast grade. Its pass latency is 12 cycles against 11, so a tile
pair takes 9,438 cycles in the bench's workload against 9,426, and the
edges that this moves (the product pass and the saturations that SAT_COUNT
takes) are given in the design plan (Engine and schedule, The 150 MHz
grade); its power on the workload is 95.7 mW at the typical corner, against 68.4 mW.
The outline and signal pins in this guide apply to it; its timing
figures are in its hand-off guide (``handoff/1.2/README.rst``).

Release 1.3 (commit dd7c579, run S13) is the 150 MHz grade at lower power, a drop-in replacement
of release 1.2 with its views in ``handoff/1.3``. Its sign-off power of 82.5 mW on the workload
counts each bank port's two enables as independent signals although they are one net; counted as
the one net, it draws 98.42 mW, over the grade's ceiling of 88.0 mW, and release 1.5 draws 98.16 mW
(Cavite-RCOR 150 MHz grade at lower power, Power groups and power per MHz).

Releases 1.4 and 1.5 carry three repairs at the ports and nothing else: the framing flag and
FRAME_COUNT show a framing event from the edge on which the core disarms, a window read is also
served while a finished pair waits for the result register, and each side of the configuration
crossing registers the other's received reset once more, so that an acknowledge always comes with
its read data (Cavite-RCOR interface, Framing and Bank window; Cavite-RCOR design plan, Clocks and
resets). Release 1.4 is the 133 MHz block with release 1.1's function, release 1.5 the 150 MHz
grade at lower power with release 1.3's. Each is a new layout on the same die with the same pins
in the same places and order as the release it replaces, with its views in ``handoff/1.4`` and
``handoff/1.5``. Both are commit ec3407a. The sign-off command passed them in the development runs
R5 and Q3, and with the release bars over release 1.4's clean rebuild (V14) and over Q3's
database (V15): release 1.4 with setup +0.337 ns, fast hold +0.032 ns and 68.1 mW on the
workload, release 1.5 with +0.152 ns, +0.043 ns and 82.3 mW by the sign-off (98.16 mW with the
banks' enables as one net, so release 1.5 misses the grade's ceiling as release 1.3 does).
Releases 1.0 to 1.3 keep the three faults as known limits (Cavite-RCOR release notes, Known
limits of releases 1.0 to 1.3); use release 1.4 or 1.5 for a new chip.

Release 1.0 is signed off by run S10, its release run, which is
``make signoff`` from a clean checkout of commit 6a9d2af with an empty build
folder. The sign-off command ended with SIGNOFF
PASS, also with ``--release``, and every project script passed. Most
figures in this guide were first measured on run S03, an earlier clean
build of the same RTL, outline and floorplan, and each names its run. S10
gave the same outline, pin positions, supply straps, scan chains and slice
placement as S03. Where the two differ (cell count, clock arrivals, hold),
the figure here is S10's. The views that you place in your chip are
described in their own guide (Cavite-RCOR hand-off views), which sits with
them in ``handoff/``. They were made from run S08, whose routed database S10
reproduced byte for byte.

Outline
-------

The die is a 4:1 rectangle, long axis east to west, with its origin at the
lower left corner. The outline is fixed at RTL freeze (Cavite-RCOR design
plan, Floorplan), and the floorplan check of S03 measured it on the routed
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - S03
   * - Die
     - 3,175.20 x 793.80 um (2,520,474 um2, aspect 4.0000)
   * - Core
     - 3,156.00 x 778.68 um (2,457,514 um2)
   * - Core inset, east and west
     - 9.60 um
   * - Core inset, north and south
     - 7.56 um (two rows)
   * - Limit on the die area
     - 2,530,000 um2

On S10 the block holds 51,290 standard cells of 730,439 um2, not counting
its 85,072 fill cells. Tie cells (3,831, 27,804 um2) and antenna diodes (43,
234 um2) are counted. The kit has no tap cells, and the flow places no decap
cells. This is 44.8% of the core less the SRAMs and their halos
(1,631,106 um2), and 61.1% of the core if the SRAMs' 770,133 um2 are counted
with the cells.

Pins
----

Every signal pin sits on the die edge as a rectangle 0.20 um along the edge
and 0.72 um deep, on Metal2 on the north and south edges and on Metal3 on the
west edge. The east edge has no pins. The stream and result pins lie in the
centre gap between bank columns 1 and 2, less the SRAM halos, and the
register, clock, reset and scan pins of the west edge lie between the two
bank rows, less the halos. The positions below are S03's as ``make measures``
reports them, measured from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span on S03
   * - north
     - Metal2
     - ``clk_core``, ``rst_core_n``, ``meas_valid``, ``meas_first``,
       ``meas_data[31:0]``, ``meas_ready``, ``ref_valid``, ``ref_first``,
       ``ref_data[31:0]``, ``ref_ready``
     - 72
     - x 1,476.00 to 1,699.68 um
   * - south
     - Metal2
     - ``res_valid``, ``res_ready``, ``res_data[63:0]``
     - 66
     - x 1,476.00 to 1,603.68 um
   * - west
     - Metal3
     - ``clk_cfg``, ``rst_cfg_n``, ``cfg_req``, ``cfg_write``,
       ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``,
       ``cfg_rdata[31:0]``
     - 81
     - y 172.62 to 644.70 um
   * - west
     - Metal3
     - ``scan_enable``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 10
     - y 226.38 to 631.26 um

On S03 ``clk_core`` is at x 1,632.48 um and ``rst_core_n`` at x 1,476.00 um
on the north edge, and ``clk_cfg`` is at y 223.86 um and ``rst_cfg_n`` at
y 225.54 um on the west edge. The bits of the two input buses are interleaved
along the north edge, and the bits of a bus are not in order, so route each
bit to its own position as the block's LEF gives it. ``make measures``
writes the position range of every bus.

The block's views are an abstract LEF, Liberty timing views of the
functional mode at the slow, typical and fast corners and a stand-alone SDC
for each mode, which are committed, together with the GDS, the Verilog
netlist with and without supply connections, SPEF at the three corners and
the routed database, which are build products (S10's for release 1.0). The
hand-off guide (Cavite-RCOR hand-off views) lists each file with its SHA-256
and tells you how each view was made and checked.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.20 V nominal. Its supply
pins are its TopMetal1 straps: vertical, 2.20 um wide, running the full
height of the core, with VSS first at 13.60 um inside the core's west edge,
VDD 37.80 um east of it, and each net repeating every 75.60 um. On S03 there
are 42 VSS straps (x 23.20 to 3,122.80 um) and 42 VDD straps (x 61.00 to
3,160.60 um), from y 6.93 to 786.87 um.

The chip grid must connect on TopMetal2, which the block leaves free:
no shape of the block lies above TopMetal1 (S03). Run your TopMetal2 straps
east to west across the block and drop a via onto every TopMetal1 strap of
each net. Route no chip signal over the block on TopMetal1 or below, because
the block's own signals use Metal2 to TopMetal1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static IR drop, VDD
     - 0.16% (1.90 mV), limit 3%
     - S03, S10
   * - Static IR drop, VSS
     - 0.16% (1.95 mV), limit 3%
     - S03, S10
   * - Power on the workload, typical corner (1.20 V, 25 C)
     - 68.4 mW, about 57 mA
     - S03, S10

The IR drop analysis held every TopMetal1 pin shape at the ideal supply, so
the drop of your grid and along each strap between your vias comes on top of
it. The power is the mean over the bench's workload run, four tile pairs back
to back at the nominal clock periods with the streams always valid. Its
activity comes from a simulation without cell delays, so glitch power is
not included.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, func mode
     - Period, shift mode
     - Uncertainty, setup and hold
   * - ``clk_core``
     - north
     - 7.518 ns (133 MHz)
     - 40 ns
     - 0.23 ns, 0.05 ns
   * - ``clk_cfg``
     - west
     - 20 ns (50 MHz)
     - 40 ns
     - 0.6 ns, 0.05 ns

The two clocks are asynchronous. The block needs no phase relation between
them, but clk_core's period must be less than three clk_cfg periods, so that
a command acts before its acknowledge (Cavite-RCOR interface, Ports). Every path from one to the other passes the
configuration crossing or a scan lockup latch, and each such path is bounded
by one clk_core period with no hold check. The block is timed with the
uncertainty above alone, so the jitter of your clocks must fit within it.
The clock ports are timed as driven by an ``sg13g2_buf_4``.

The insertion delay is the rising arrival at the clock pins, measured from
the clock port and taken midway between the early and late paths of the
timing derates. The figures are S10's from ``make measures``, one corner
loaded at a time, with the extracted wires of that corner.

.. list-table::
   :header-rows: 1

   * - Sinks (S10)
     - Count
     - Slow: min, mean, max (ns)
     - Slow skew (ns)
     - Fast: min, mean, max (ns)
     - Fast skew (ns)
   * - clk_core registers
     - 4,061
     - 2.100, 2.358, 3.155
     - 1.055
     - 0.911, 1.024, 1.362
     - 0.451
   * - clk_core SRAM pins
     - 16
     - 1.232, 1.260, 1.299
     - 0.068
     - 0.528, 0.544, 0.568
     - 0.041
   * - clk_cfg registers
     - 115
     - 0.798, 0.838, 0.895
     - 0.097
     - 0.342, 0.358, 0.381
     - 0.039

The clk_core skew is wide on purpose. The clock tree delays registers that
have slack to spare on their outgoing paths (207 registers in 60 groups at
the clock tree stage of S10), and it brings each SRAM clock ahead of its
bank's slice registers to meet the SRAMs' input hold time. On S10 the SRAM
clocks lead the mean of their slice registers by 0.860 to 1.322 ns at the
slow corner and 0.380 to 0.556 ns at the fast corner, against a planned lead
of about 0.9 ns at slow. The least lead over any single slice register is
0.848 ns at slow and 0.376 ns at fast. The port budgets below are referred
to the mean register arrival of their clock, so if you balance the chip's
clock tree to the block, take the mean register arrival as the block's
insertion delay.

The project's measures cover the slow and fast corners alone, because the
flow extracts only those two. Sign-off's clock check of S10 gives a mean
register arrival of 1.501 ns for clk_core and 0.532 ns for clk_cfg at the
typical corner. At the slow and fast corners it agrees with the measures
above within 1 ps.

Resets
------

Both resets are active low and asynchronous. Each is asserted at once in its
own domain and released through a two-flop synchronizer there. The other
domain sees it through a synchronizer of its own clock and one more register,
so it enters that reset on its first edge after the assertion (the second, if
the assertion falls in that edge's setup window) and leaves it three to four
of its own cycles after the release (releases 1.0 to 1.3: at once, and two to
three cycles after). Full behaviour is given in the design plan (Cavite-RCOR
design plan, Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Port
     - Clears
     - Keeps
   * - ``rst_core_n``
     - every clk_core register, so the core is disarmed, ``meas_ready``,
       ``ref_ready`` and ``res_valid`` fall, a result not yet taken is lost,
       and the counters, last result and peak centre are cleared
     - the SRAM contents and the register file
   * - ``rst_cfg_n``
     - the register file, ``cfg_ack`` and any access in progress
     - the core's run, with its armed state, pair count and centre

Hold each reset low for at least 60 ns, which is three clk_cfg cycles and
seven clk_core cycles (nine in the 150 MHz grade), with both clocks running, so that every synchronizer
in both domains sees it at a clock edge. Release needs no timing relation to
either clock at the pin, since each release is synchronized. Inside the
block, the path from each reset port is bounded by 7.518 ns in func mode and
20 ns in shift mode, with no hold check. In ``scan_mode`` the synchronizers
are bypassed, so hold both resets high and still while the chains shift.

Starting after a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^

After ``rst_core_n`` is released the core stays disarmed, with both ready
outputs low, until it receives a START command. Because no port carries a
tile identity, the block cannot tell which tile a source is sending. Start a
run as follows:

1. Bring both stream sources to beat 0 of the same tile pair. A core reset
   in mid-tile can leave the sources one tile apart, and every later result
   would then look normal but be wrong (design review finding RV-13).
2. Write TILES with the number of pairs to run (0 runs until stopped) and,
   if you want a search window other than the reset centre (0, 0), write
   CENTRE (RV-16).
3. Write CTRL with START, together with LOAD_CENTRE if you wrote CENTRE.
   The command carries the register file's contents as they are at that
   moment, so the first pair runs with your configuration, not the reset
   values (RV-14).
4. Both ready outputs rise, and the sources stream.

An access that needs the core while it is in reset waits without an
acknowledge and is carried out from the start once the core is out of reset,
and an access that was in flight when the reset came is repeated in the same
way (RV-15), so you need not repeat it. The exception is an access whose
answer has arrived by the first clk_cfg edge after the reset (the second, if
the reset falls in that edge's setup window): that edge acknowledges it with
its read data from before the reset (Cavite-RCOR interface, Register port).
A first bit in mid-tile, or a beat without a first bit where a tile should
start, is a framing event. The pair is then abandoned, FRAME_COUNT steps, the
FRAMING flag is set and the core is disarmed (RV-17). Recover as after a core reset, from step 1. The findings
RV-13 to RV-17 are covered by the bench runs ``framing``, ``resets`` and
``centre`` and the crossing unit test, which passed on the RTL (Cavite-RCOR
design review).

Register port
-------------

The register port is a four-phase handshake on clk_cfg: raise ``cfg_req``
with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, hold them until
``cfg_ack`` rises, then lower ``cfg_req`` and wait for ``cfg_ack`` to fall. A
local access is acknowledged on the edge after the one that first samples
``cfg_req`` high. An access that needs the core takes 6 clk_cfg cycles, and
a bank window read can wait up to about 8,500 clk_core cycles for the passes
or the peak search to end (in releases 1.0 to 1.3 also for ``res_ready``,
while a finished pair waits for the result register; Cavite-RCOR interface,
Bank window). ``cfg_wdata[31:16]`` is not read by any register. The register map is
given in full in the interface specification (Cavite-RCOR interface,
Register map), and in short here:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Use
   * - 0x000
     - CTRL
     - W
     - START, STOP, LOAD_CENTRE, CLEAR
   * - 0x001
     - STATUS
     - R
     - ARMED, LOADING, RUNNING, RESULT_VALID, sticky FRAMING and
       SATURATED, pair count
   * - 0x002, 0x003
     - CENTRE, TILES
     - RW
     - peak centre for LOAD_CENTRE, pairs per START
   * - 0x004, 0x005
     - RESULT_LO, RESULT_HI
     - R
     - last result word, read low half first
   * - 0x006 to 0x008
     - EXPONENTS, SAT_COUNT, FRAME_COUNT
     - R
     - exponents of the last pair and event counters
   * - 0x800 to 0xFFF
     - WINDOW
     - R
     - one sample of tile M or tile R

Streams and port budgets
------------------------

Both input streams and the result stream are valid/ready streams on
clk_core. A beat is taken on a rising edge at which ``valid`` and ``ready``
are both high, and a source must hold ``valid``, ``first`` and ``data``
until its beat is taken. A tile is 1,024 beats in segment-major order, with
``first`` set on beat 0 alone. Each input ready falls on the edge that takes
beat 1,023 of its stream, and both stay low until the pair has been
transformed and the peak tracker has read the result surface.
``res_valid`` and ``res_data`` are register outputs, and ``res_ready`` drives
the result register's hold directly, so a word is sent exactly once whether
``res_ready`` is held high or toggles. The full rules are in the interface
specification (Cavite-RCOR interface, Input streams and Result stream).

Every output is a register output, and every clocked input is sampled on
the rising edge of its clock. The budget is the time that the chip takes
outside the block, in both directions, referred to the mean register arrival
of the clock inside the block. The minimum is 0 ns on every port: an input
must not change before that reference edge, and a receiver of an output may
need no hold time past it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside, in and out (mode func)
     - Budget, mode shift
   * - ``meas_*``, ``ref_*``
     - clk_core
     - 3.0 ns
     - 3.0 ns
   * - ``res_*``
     - clk_core
     - 3.4 ns
     - 3.4 ns
   * - ``cfg_*``
     - clk_cfg
     - 11.0 ns
     - 11.0 ns
   * - ``scan_in[1:0]``, ``scan_out[3:0]``
     - clk_core
     - 3.0 ns
     - 10.0 ns against clk_core
   * - ``scan_in[3:2]``
     - clk_cfg
     - 3.0 ns
     - 10.0 ns against clk_core


Every input is timed as driven by an ``sg13g2_buf_4`` and every output as
loaded with 10 fF. A longer chip route or a weaker driver than that is not
covered, so buffer each port close to the block's edge.

The hand-off SDC keeps these budgets and names one register of each clock as
their reference pin, which lies within 20 ps of the mode's own reference
register at every corner. One SDC of each mode therefore serves every corner. To count
the budgets from the clock port instead, add the reference register's clock
arrival at that corner to each input budget and subtract it from each output
budget, the late arrival for ``-max`` and the early one for ``-min``.
``make handoff`` logs these arrivals in ``logs/write_sdc_MODE_CORNER.log``.

Scan
----

Every edge-triggered flop of the block is a scan flop, in four chains of
1,044, 1,043, 1,044 and 1,043 flops (4,174 in all). The stitch stage of S03
gave these lengths, and the floorplan check traced the same lengths on S03's
routed database. Chains 0 and 1 are on clk_core alone. Chains 2 and 3 begin
on clk_cfg flops of the register file and pass to clk_core through one
lockup latch each (``sg13g2_dllrq_1``). No chain ends on a synchronizer's
first stage.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_enable``
     - Clocks
   * - func (use)
     - 0
     - 0
     - 7.518 ns and 20 ns
   * - shift
     - 1
     - 1
     - both at 25 MHz (40 ns), in phase

Tie ``scan_mode`` and ``scan_enable`` to 0 in use, or drive them from your
test controller. In ``scan_mode`` the reset synchronizers are bypassed and
every clock gate is opened by ``scan_enable``. The shift constraints time
clk_cfg in phase with clk_core, so you may also drive the clk_cfg registers
from the tester's clk_core through a test clock mux. At 25 MHz one load of
the longest chain takes 41.8 us. The shift of the four chains was simulated
on S03's final netlist and passed. Only shift mode is constrained. The
project has no capture mode in its constraints and no test patterns.

Keep-outs and slice rows
------------------------

The block is a hard macro, and its inside is its own. The keep-outs and
placements below matter if you run a chip-level step that touches the
block's cells, such as an ECO.

* The eight SRAMs are fixed, tile M's banks along the north core edge (R0,
  pins facing south) and tile R's along the south core edge (MX, pins facing
  north), bank ``b`` in column ``b`` from west to east.
* Each SRAM has a halo of 20 um east and west and 4 um north and south, which
  holds no rows and no cells. The channels between the bank columns of one
  side (39.7 um on S03) carry wires alone.
* The centre gap between columns 1 and 2 (264.9 um on S03) carries the
  engine's vertical feed and the port wiring.
* Each bank's address, read data and write data registers are fixed in two
  rows beside the bank's pin edge, past the row of its tie cells, bit ``i``
  at the x of the bank's data pins for bit ``i``. Read data and read address
  take the first row and write data and write address the next. The lane
  registers stand in bit-ordered columns at the centre.
* No slice register may sit more than two rows from its site, and bit order
  within each slice must hold. On S03 the 2,106 slice registers in 158 slice
  groups meet both rules.

The routed database and the slice check travel with the views, so you can
check these rules after your own step. ``make handoff-slice-check`` runs the
check on the delivered database exactly as the hand-off guide tells you to
run it, and ``make slice-check`` runs it on the build's ``final.odb``.

What remains open
-----------------

The block is signed off by S10. No sign-off item is open. These items of the
project remain open:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Post-route repair stage (``make eco``)
     - Not in the chain to ``final.odb``. S10 needed no repair after routing
       and did not run the stage. It converged in a trial on run T01's
       routed database (Cavite-RCOR, What is closed and what is open), and
       nothing that it writes is part of the signed-off block.
   * - Surviving mutants of the sign-off's draw (release 1.0: 3, 23 and 30
       over all modules, and 97, 99, 107 and 110 in control logic)
     - Each release's survivors are proved invisible at the ports block by
       block on its own RTL (Mutant proof runs, and Release 1.5 survivor
       proof runs). The joining of the block proofs at the ports is argued,
       not checked by a tool (Top-level testbench, Survivors).
   * - Hold at the fast corner (S10)
     - +0.006 ns in both modes, from port ``meas_data[0]`` to
       ``u_formatter/write_data[0]``. It is positive but thin, and because
       it is a port path it rests on the 0 ns minimum of the north stream
       budget.

The checks and views of S10 have these limits. The DRC and LVS treat the
SRAMs as black boxes, and the DRC did not check metal density, so your
chip-level fill and density check must cover the block. The equivalence
checks compare only with ``scan_mode`` and ``scan_enable`` at 0, and the
comparison with the RTL rests on 20,000 random cycles for 556 of its 15,289
compare points. The Liberty views cover the functional mode alone, and the
LEF carries no antenna figures, so protect the nets that cross the block's
edge at the top level.

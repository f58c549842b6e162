Cavite-RCOR 150 MHz grade at lower power
========================================

Release 1.3 is release 1.2, the 150 MHz grade, with the same function, ports, registers seen at
the ports, cycles, die and pins, and a power ceiling of 88.0 mW on the bench's sustained workload
at the typical corner (the specification's limits for the lower-power grade). Release 1.2 drew
95.65 mW there (run S12), so the ceiling asks for 7.65 mW, 8.0%. This note breaks down run S12's
power, measures where the engine clocks and moves data that no result needs, and lists the
savings taken, each with its estimate and cost. It was written from run S12's figures before the
first RTL change of release 1.3.

Sources of the figures
----------------------

- Run S12's sign-off of release 1.2 (``signoff run signoff/rcor_f150.toml``): its power groups,
  the per-instance table of its power check and the switching activity that the check annotated
  from its gate-level workload simulation. ``scripts/lp/breakdown.py`` sums them by unit, cell
  class, clock net and register group; its output is ``runs/lp/breakdown_s12.rst``.
- The bench's ``workload`` test on release 1.2's RTL with a monitor beside it
  (``tests/lp/bank_use.sh``), which counts, a slice at a time, the cycles with each bank port
  enabled and the reads whose data a lane, the peak tracker or the window read takes; its lines
  are in ``runs/lp/bank_use_s12.txt``.

Power groups and power per MHz
------------------------------

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.1, 133 MHz (S12)
     - Release 1.2, 150 MHz (S12)
     - 1.1 per MHz
     - 1.2 per MHz
   * - Clock network
     - 18.36
     - 26.30
     - 0.138
     - 0.175
   * - Sequential
     - 20.67
     - 29.82
     - 0.155
     - 0.199
   * - Combinational
     - 15.31
     - 23.67
     - 0.115
     - 0.158
   * - Macro (SRAM)
     - 14.09
     - 15.86
     - 0.106
     - 0.106
   * - Total
     - 68.43
     - 95.65
     - 0.514
     - 0.638

Of release 1.2's total, internal power is 66.74 mW, switching 28.90 mW and leakage 0.01 mW. The
grade spends 24% more per MHz than release 1.1; the SRAMs cost the same per MHz, and the rest
comes from the grade's deeper lanes (a nibble stage and a half-product stage), its repair buffers
and its clock tree.

By unit (mW, run S12; the clock tree row holds every clock buffer, split by tree below; the rows
are rounded from ``runs/lp/breakdown_s12.rst``, whose units add up to 95.65 mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Logic
     - Macro
     - Total
   * - Lane 0 with its twiddle table
     - 9.78
     - 7.57
     -
     - 17.36
   * - Lane 1 with its twiddle table
     - 9.61
     - 8.02
     -
     - 17.63
   * - Sequencer
     - 5.25
     - 0.29
     -
     - 5.54
   * - Crossbar west / east
     - 2.04 / 2.06
     - 2.59 / 1.72
     -
     - 4.65 / 3.81
   * - Banks M0 to M3, each
     -
     - 0.05
     - 3.11
     - 3.16
   * - Banks R0 to R3, each
     -
     - 0.02
     - 0.86
     - 0.88
   * - Register file and crossing
     - 0.82
     - 0.05
     -
     - 0.87
   * - Peak tracker
     - 0.08
     - 0.23
     -
     - 0.32
   * - Formatter
     - 0.16
     - 0.03
     -
     - 0.19
   * - Result register, resets
     - 0.03
     -
     -
     - 0.03
   * - Top level (repair buffers outside any unit)
     -
     - 2.90
     -
     - 2.90
   * - Clock tree (buffers; each clock gate is in its unit's row)
     -
     -
     -
     - 26.21

The clock trees, with the fraction of clk_core cycles in which each is open (from the toggle rate of
the tree's first buffer):

.. list-table::
   :header-rows: 1

   * - Clock net
     - Open
     - Registers
     - Register mW
     - Tree buffers
     - Tree mW
   * - clk_core_regs (ungated: sequencer, crossing, slice enables)
     - 1.000
     - 896
     - 5.99
     - 246
     - 7.20
   * - lane 0 / lane 1 (one gate a lane)
     - 0.859
     - 1090 each
     - 9.78 / 9.61
     - 261 / 265
     - 6.10 / 6.12
   * - bank slices of tile M (four gates)
     - 0.721
     - 94 each
     - 0.64 to 0.65
     - 25 to 37
     - 0.54 to 0.83
   * - bank slices of tile R (four gates)
     - 0.437
     - 85 to 94
     - 0.36 to 0.38
     - 35 to 45
     - 0.47 to 0.49
   * - formatter
     - 0.107
     - 115
     - 0.16
     - 60
     - 0.16
   * - peak tracker
     - 0.008
     - 745
     - 0.08
     - 246
     - 0.04
   * - result register
     - 0.0002
     - 130
     - 0.01
     - 51
     - 0.00
   * - clk_core root, SRAM clock tree
     - 1.000
     -
     -
     - 32, 14
     - 1.25, 0.59

What the figures show:

- An ungated register costs 6.7 uW with its data still (the 32 window data registers of the
  sequencer, which do not toggle on the workload, draw 0.21 mW), and its share of the ungated tree
  another 8.0 uW (7.20 mW over 896 registers). Of the 896 registers on clk_core_regs, 770 are the
  sequencer's, and 384 of those are stages 1 to 8 of its write request delay line (four requests of
  valid, tile, bank and word, ten stages), which shift every cycle; the word bits toggle 0.086 times
  a cycle, so that delay line draws mostly clock power: 2.54 mW in its stages 1 to 8, and 3.1 mW of
  tree at 8.0 uW a register.
- In the lanes, each stage register loads on every cycle of the lane's clock, which is open
  85.9% of cycles, against 85.1% for the duty of the sequencer's request valid registers: the lanes clock only
  the cycles that carry data, so stage gating by valid would win little. Inside a lane, though, the
  butterfly sum is carried unchanged through four stages (nibble, half, multiply and result stage
  registers, 128 a lane) to meet the product at the output; those registers toggle 0.43 times a
  bit a cycle and draw 2.68 mW in both lanes, plus 1.43 mW of tree at 5.6 uW a register.
- The crossing's core-side request, holding and response registers (107) and the sequencer's
  pair count, centre and window registers (80) load on a few cycles of the run (toggle rates
  0.000 to 0.014) and sit on the ungated tree.
- Bank ports (workload, 38,505 core cycles after reset): tile M ports are read on 21,600 cycles
  and written on 22,528 of them, tile R ports read and written on 11,264. Every read's data is taken:
  21,504 reads of each M bank by a lane with its input valid and 96 by the peak tracker, 11,264 of
  each R bank by a lane, none dropped. The bank enables are therefore already tight, and no saving
  is taken there. The slice clock gates are open on 27,783 (M) and 16,832 (R) cycles, a fifth more
  than the ports, because they also cover the read data in flight.
- The long buses toggle 0.43 times a bit a cycle into the lane inputs and out of the lane output
  registers, that is, at the rate of the data itself: they carry the samples of each butterfly and
  are not left moving on idle cycles (the read buses return to zero between passes only). Slice
  write data registers toggle 0.317 (M) and 0.159 (R), read data registers 0.282 and 0.146.
- Buffers of sg13g2_buf_1 to buf_8 (11,014 cells, 102 of them clock skew buffers, the rest repair
  buffers) draw 13.1 mW, and 1,013 delay cells (hold repair and clock skew) 0.98 mW; clock buffers (sg13g2_buf_16, 1,242 cells, the kit's clock buffer that release
  1.2's clock tree settings use at every level) draw 25.4 mW.
- The sign-off's macro power takes the macro's read and write enables as independent signals,
  although each port's memory enable and its read or write enable are one net here, so each
  bank's access energy is weighted by the square of its enable's duty (bank M: 0.561 squared for
  reads and 0.585 squared for writes give 2.94 mW of the 3.11 mW). ``scripts/lp/bank_power.py``
  recomputes the banks' power in the sign-off's own OpenSTA session, with each port's enables taken
  as the one net that they are (each port evaluated off and on and weighted by its enable's duty),
  and reproduces the rest of the sign-off's figure exactly. On run S12's power run it gives
  5.26 mW for each M bank and 2.68 mW for each R bank, 31.74 mW for the eight against the
  sign-off's 15.86 mW, so release 1.2 draws 111.53 mW on the workload against the sign-off's
  95.65 mW. The access energy alone (26.0 pJ a read, 33.4 pJ a write at the typical corner, times
  each port's accesses) gives 30.92 mW; the rest is the address, data and mask pins and leakage.
  Release 1.3 changes neither the bank enables nor their wiring, so its figure reads low by the
  same amount, and no saving is taken from the banks.

Savings
-------

Estimates are from the figures above: a register's own power and its share of its tree, scaled by
the fraction of cycles in which it will be clocked, with 70% of the tree share counted as saved
(the gate's own branch and root stay), less the read multiplexers and gates added.

.. list-table::
   :header-rows: 1

   * - Change
     - Estimate
     - Cells
     - Timing
     - Risk
   * - A. Sequencer write request delay line, stages 1 to 8, as an eight-slot buffer: each slot
       (48 registers) behind its own clock gate, opened by a 3-bit slot pointer, so that one slot
       loads a cycle; stages 9 and 10 stay registers loaded every cycle from the slot that the
       pointer names
     - 3.9 mW (2.2 registers, 1.9 tree, less 0.2 for the read multiplexer)
     - +8 gates, +3 pointer registers, about +250 multiplexer cells
     - an 8:1 multiplexer in front of stage 9, inside the sequencer; the bank flags that leave the
       sequencer start from stage 9 as before
     - low: a slot pointer that runs every cycle reproduces the delay line exactly (proof)
   * - B. Lane sum delay (nibble, half, multiply and result stages) as a four-slot buffer in each
       lane, each slot (32 registers) behind its own clock gate inside the lane's gated clock
     - 2.6 mW (2.0 registers, 0.75 tree, less 0.1)
     - +8 gates, +4 pointer registers, about +200 multiplexer cells
     - a 4:1 multiplexer on the sum input of the output select, not on the product path
     - low
   * - C. Sequencer registers that load on few cycles behind gates: window data (32), pair count
       (16), loaded and held centres (32)
     - 1.0 mW
     - +3 gates; the window data loses its hold multiplexer, the pair count and centres keep their
       own next-value logic
     - the enables come from the sequencer's control and the peak tracker's result (``pair_start``
       holds ``peak_reads_done``), and end at a gate, whose clock gating check is earlier than a
       register's setup check
     - low
   * - D. Crossing's core-side registers behind gates: request capture (43), RESULT_HI holding
       (32) and response (32), each group opened on its load cycle only
     - 1.2 mW
     - +3 gates, and the three groups lose their hold multiplexers
     - none on the crossing paths; the request capture gate's enable follows from the request
       synchronizer, which the qualified scheme names
     - medium: the crossing check must find the gated capture qualified
   * - E. Power recovery: downsizing on paths with slack after the post-route repair, as a stage
       inside the chain to the final database, guarded by the setup and hold goals
     - 1.0 mW (about 8% of the repair buffers' 13.1 mW)
     - none added
     - spends setup slack only where it exceeds the guard
     - medium: a recovery that eats margin is rolled back by its guard
   * - Total
     - 9.7 mW (10.1%), for 86.0 mW
     - about +500 before synthesis (+396 cells in release 1.3's synthesized netlist, run B1)
     -
     -

The estimates add up to 10.1% against the 8.0% needed, which leaves 2.0 mW for estimates that
prove optimistic. Not taken:

- Bank port enables: every read's data is used (above).
- Slice read and write data registers behind their own gates: the slice gates are open a fifth
  more than the ports are used, worth about 0.3 mW, and those registers sit on the grade's worst
  setup path (slice read data to the peak tracker).
- Gating lane stages by valid: the lane clocks only the cycles that carry data.
- A lighter clock buffer at the leaves of the clock tree: the largest single item (25.4 mW in
  buf_16), but release 1.3 keeps release 1.2's flow and its clock tree settings. (The second
  attempt, below, takes it after all, as a power recovery on the built tree, with the clock
  tree settings unchanged.)

Checks of each change
---------------------

Each unit whose registers gain a gate is compared at its ports with its release 1.2 form, and
each such check is run once on a form with one enable term removed, where it must fail
(``tests/formal/lp``, ``tests/unit/lp``). Outputs taken from registers without a reset are
compared only where their own valid qualifies them (the sequencer's write tile, bank and word
with their write valid, the lane's outputs with its output valid), because after a reset in
mid-traffic the slot pointers restart while the unreset slots keep their contents, so those
outputs differ from release 1.2's for up to ten cycles with their valid low; every consumer
masks them with that valid. The first cycle after a reset, a CLEAR and a STOP, and scan shift
with the new gates, are cases of the plan change's design review (Design review, release 1.3).

Results
-------

Release 1.3's development runs (Runs of release 1.3) read 90.85 mW (run B1) and 90.88 mW (run
B4, whose ECO stages size up two clock skew buffers) on the workload, 4.8 mW or 5.0% below release
1.2, against the 7.65 mW that the ceiling asks for:

.. list-table::
   :header-rows: 1

   * - Change
     - Estimate
     - Run B1
   * - A and C. Sequencer registers
     - 2.2 (registers of A) + 0.5 (C)
     - 2.11 (5.25 to 3.14)
   * - B. Lane registers
     - 2.0
     - 1.26 (19.39 to 18.13)
   * - D. Crossing registers
     - 0.7
     - 0.60 (0.79 to 0.19)
   * - A to D. Clock tree
     - about 3
     - 2.07 (26.21 to 24.14), with 144 more clock buffers
   * - Slot multiplexers and other logic
     - -0.3
     - -0.97
   * - E. Power recovery
     - 1.0
     - none kept: in B1 the recovery on every path with slack left -0.134 ns of setup once
       routed and its guard rolled it back; in B4 a fifth of the paths gave 8 cells
   * - Total
     - 9.7
     - 4.80

What limits the saving: a slot register's data input follows the sum register on every cycle
although its clock runs on one of four, so the lane's 256 slot registers draw 4.27 uW each
(4.07 uW of it internal) where the note took the stage registers' 9.3 uW to fall by three
quarters; the new gated branches add their own clock buffers; and the repair buffers that
downsizing could shrink carry little internal power (combinational internal power is 7 mW of
the workload's 95.65 mW), so recovery saves about 0.5 mW at the cost of setup.

Second attempt: clock tree power recovery
-----------------------------------------

Run B4's breakdown (``runs/lp/breakdown_b4.rst``) shows the cells of sg13g2_buf_16 as the largest
share after the flops: 1,373 cells, 15.40 mW internal and 7.82 mW switching of 90.88 mW. 1,298 of
them are clock tree buffers, since release 1.2's clock tree settings build every level of the tree
from sg13g2_buf_16, on nets of 10 to 70 fF for the most part. From the kit's Liberty views:

.. list-table::
   :header-rows: 1

   * - Cell
     - Internal energy a rising output, typical corner
     - Input capacitance, slow corner
     - Delay at 20 fF and 70 fF, slow corner, 40 ps input slew
   * - sg13g2_buf_16
     - 0.075 pJ
     - 15.9 fF
     - 0.101 and 0.116 ns
   * - sg13g2_buf_8
     - 0.038 pJ
     - 8.0 fF
     - 0.107 and 0.138 ns
   * - sg13g2_buf_4
     - 0.019 pJ
     - 3.5 fF
     - 0.145 and 0.209 ns

sg13g2_buf_8 takes half the energy and half the input capacitance for a few picoseconds a level,
and its smaller input takes load off its parent, so a tree of buf_8 keeps nearly the same insertion
delay; buf_4 would add 40 to 90 ps a level. The second attempt therefore sizes each clock tree
buffer of sg13g2_buf_16 to sg13g2_buf_8 after the post-route repair, unless its output slew would
pass 0.12 ns at the slow corner, and leaves the tree's dummy loads as built. It is a power recovery
by sizing on the built tree, in a guarded stage inside the chain to the final database
(``flow/lp/clock_recover.tcl``, step ``size``), with release 1.2's clock tree settings unchanged.
Estimate: the workload power estimate of ``scripts/lp/workload_power.tcl`` on B4's database before
routing, 92.7 mW as built and 84.0 mW sized, so about 8.7 mW. Cost: no cells; clock arrivals moved
by -0.07 to +0.23 ns at the slow corner (median +0.08 ns), 13 ps of setup and 10 ps of fast hold
before routing, which the stage's hold repair and the next step win back. Risk: the clock slew
limit (150 ps at the typical corner), which the slew limit of the sizing keeps at about 80 ps.

Since margins are not spent on power, the next step (``hold_move``) takes back the setup that B4
had lost: hold delays on paths with less than 0.2 ns of setup slack are removed and hold is
repaired again with every net under 1.0 ns of setup slack set dont_touch, so that the new delays
stand on the branches that only the short paths use (finding 1 of the grade's review, in general
form); a setup repair by sizing follows. The runs are C1 to C3 in Runs of release 1.3.

Result of run C3 (sign-off, workload, typical corner; ``runs/lp/breakdown_c3.rst``): 82.54 mW against
B4's 90.88 mW, 8.34 mW of saving against the estimate of 8.7 mW; the clock tree buffers drew
15.87 mW against 24.16 mW, and the clock group 16.06 mW against 24.37 mW. Release 1.3 so draws
13.1 mW (13.7%) less than release 1.2's 95.65 mW, 0.550 mW per MHz on the sign-off's figure, whose
power check passes against the 88.0 mW ceiling. With the banks counted as the one net that each
port's enables are (``make lp-bank-power``), release 1.3 draws 98.42 mW on the workload,
10.42 mW over the ceiling, so release 1.3 misses its power ceiling on that figure and is not
signed off on it (``signoff/pending``, row ``lp-bank-power``). Setup is +0.0875 ns against the goal
of +0.084 ns (B4: +0.035 ns) and fast hold +0.040 ns against +0.027 ns. The release run S13
rebuilt C3's database byte for byte and read the same figures.

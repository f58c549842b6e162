Cavite-RCOR design review
=========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. A second reading covered stream
framing after resets, the configuration crossing and the peak tracker's start.
Each finding below gives the failing case, its severity, the fix (or the
reason for none) and the test or run that covers it. The status column says
whether that test has been run and passed on the design as it stands: the
bench runs named passed under ``signoff run --only lock,design,bench`` at
commit 604f009, and the unit benches with their run scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 14 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - RV-01
     - high
     - Input readies that stay high after beat 1,023 let the next pair's
       first beats in about 8,400 cycles early, so with sources always valid
       every pair after the first takes about 17,900 cycles from first beat
       to result.
     - Readies are registers driven from a beat count. They fall on the edge
       that takes beat 1,023 and stay low until both tiles' banks can be
       written again.
     - bench ``workload`` (tile_cycles over all pairs), ``stalls``
       (assertion: no beat outside a load window)
     - passed
   * - RV-02
     - high
     - A registered ``res_ready`` reloads the result register one edge late,
       so with ``res_ready`` held high each result is sent twice.
     - ``res_valid`` and ``res_data`` are register outputs and ``res_ready``
       drives the hold and clear directly.
     - bench ``stalls`` (one beat per pair, ``res_ready`` high and random)
     - passed
   * - RV-03
     - high
     - A toggle handshake reset on one side only: after a reset of one domain
       the core runs defaults or reset values depending on whether an odd or
       even number of writes came before, and a bank read in flight is
       acknowledged with the reset value.
     - Each side takes the other's reset through a synchronizer and keeps its
       handshake state cleared while either is in reset. Every command
       carries the register file's contents. An access in flight is repeated
       after the reset.
     - bench ``resets`` (one and two earlier writes, each reset at its
       minimum length in every cycle of a transfer)
     - passed
   * - RV-04
     - high
     - A one-cycle ``cfg_ack`` with a request held until the ack is seen
       repeats the write and acknowledges twice.
     - Four-phase handshake: ``cfg_ack`` is held until ``cfg_req`` falls and
       no new request is taken before ``cfg_req`` is seen low.
     - bench ``regs`` (fastest legal rate, one acknowledge per request)
     - passed
   * - RV-05
     - medium
     - The conjugate of W64^16 is (0, +32768), which does not fit 16 bits,
       so negating the stored value multiplies by -j in 944 of the inverse's
       5,120 butterflies and moves the peak.
     - The conjugate is taken inside the multiplier by the signs of its cross
       terms, in the model and the RTL alike.
     - lane unit test (inverse mode, index 16), bench ``fullscale``
       (impulse set)
     - passed
   * - RV-06
     - medium
     - Unframed streams: a core reset alone in mid-tile makes every later
       tile straddle two real tiles.
     - ``meas_first`` and ``ref_first`` mark beat 0 and a tile starts only on
       a first beat.
     - bench ``framing``
     - passed
   * - RV-07
     - medium
     - The top-bit rule keeps parts, not magnitudes, below 2^14, so a
       twiddled difference can saturate on a legal tile (bins 0 to 31 at
       0x3FFF3FFF, bins 32 to 63 at 0xC000C000).
     - No change to the rule, which the requirements fix. Saturation is the
       specified outcome and is counted in the model and in SAT_COUNT.
     - model test, bench ``fullscale`` (saturate set)
     - passed
   * - RV-08
     - medium
     - Sizing by cell count alone could pick three lanes, which the four-bank
       map cannot serve, or one lane, which misses the cycle goal.
     - ``LANES`` is 1 or 2, checked at elaboration. Cells are counted as logic
       cells, buffers and ties aside.
     - per-unit count of the first synthesis (run P02); elaboration with
       ``LANES`` = 3 stops with the check's fatal message in Verilator
     - passed
   * - RV-09
     - medium
     - The SRAM's input hold time (about 0.85 ns slow, 0.34 ns fast) against
       about 0.3 ns of slice clock-to-output: with balanced clocks 416 SRAM
       inputs miss hold and need about 830 delay cells in the slice rows.
     - Each SRAM clock is brought about 0.9 ns ahead of its slice registers,
       and tie cells are shared and placed clear of the slice rows.
     - after the clock tree: min-delay report to the SRAM pins at both
       corners, hold-buffer count, slice check (run S01: SRAM clocks 0.90 to
       1.00 ns ahead at slow, 253 of 331 hold buffers at SRAM inputs, slice
       check clean on the routed database)
     - closed in S03: SRAM clocks 0.86 to 1.31 ns ahead of their slice
       registers at slow and 0.37 to 0.54 ns at fast, hold at the SRAM
       inputs +0.41 ns at slow and +0.13 ns at fast (the flow repairs those
       inputs against 0.1 ns more hold uncertainty than sign-off's, because
       S01 and T01 missed by up to 0.030 ns after extraction)
   * - RV-10
     - medium
     - The size ceiling of 62,000 cells allows a netlist three times the
       estimate.
     - No change. The size is held by the per-unit count and the sizing rule,
       and no logic is added to reach a size.
     - per-unit count of the first synthesis (run P02)
     - passed
   * - RV-11
     - low
     - A new result landing between the two halves of a 64-bit read tears it.
     - Reading RESULT_LO copies the high half into a holding register.
     - bench ``regs``
     - passed
   * - RV-12
     - low
     - The plan's cycle table did not add up.
     - Corrected. With L = 11 the total is 9,451 cycles, 349 below the limit.
     - bench ``workload``
     - passed
   * - RV-13
     - high
     - After a core reset alone, the streams can stay paired one tile apart:
       the measurement source is in mid-tile while the reference source
       waits at beat 0, so the core correlates M8 with R7, then M9 with R8,
       and every later result looks normal but is wrong.
     - After a core reset the core is disarmed and both readies stay low
       until a START, which you give after bringing both sources to beat 0
       of the same pair. A framing event also abandons the pair and disarms
       the core.
     - bench ``framing``
     - passed
   * - RV-14
     - high
     - The first pair after a core reset alone runs with the reset-default
       configuration, because the resent configuration arrives after the
       first beat.
     - The core keeps no configuration of its own: every command carries the
       register file's contents, and no pair starts before a START command
       has arrived with them.
     - bench ``resets``
     - passed
   * - RV-15
     - high
     - A core reset that clears the response toggle can reach clk_cfg one
       cycle before the reset does, and is taken as a completed access with
       cleared data.
     - The received toggle passes one register more than the received reset,
       and the reset has priority. Crossing data sits in transfer registers
       with no reset.
     - cdc unit test, bench ``resets``
     - passed
   * - RV-16
     - medium
     - Nothing sets the peak window at the start of a new scan, so a window
       left at the far end of the fiber tracks noise.
     - The centre is (0, 0) after a core reset, and LOAD_CENTRE sets CENTRE
       as the centre of the next pair that starts loading.
     - bench ``centre``
     - passed
   * - RV-17
     - medium
     - A first bit in mid-tile had no defined effect, and one reading splices
       two tiles into one result.
     - A first bit in mid-tile is a framing event: it is counted, the pair is
       abandoned and the core is disarmed, so no spliced result is sent.
     - bench ``framing`` (first bit at several beats, including 1,023)
     - passed

The reading also found these parts of the plan sound: the bank map is a
bijection and conflict-free in all passes, the product pass, aligned peak
groups and formatter writes (a model test enumerates every access); forward
decimation in frequency and the bit-reversed-input inverse give 1,024 times
the circular cross-correlation (a model test compares with floating point);
the lane pipeline uses 11 of the 12 allowed edges (10 in the plan as first reviewed, one more for the two-stage multiply).

150 MHz grade
-------------

The grade's change of the plan (the lane's extra stage, the formatter's
valid select, the sequencer's abandon and the peak tracker's capture) was
reviewed in the same way against the requirements, the plan, the interface
and the grade's design note. The reading worked the cycle budget, pass
latency, pass spacing and bank conflicts, the lane's clock gating, the CLEAR
rule's edges, the formatter's STOP cases and the timing budgets through, by
hand and in short simulations of the patched RTL (the latency probe with
assertions, a comparison of the old and new formatters over 4,000,000 random
cycles, and the unit benches).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 14 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - GR-01
     - medium
     - The grade's plan said everything else in the engine was unchanged,
       but the lane gate's enable (edges 3 to 9) and the pass write's bank
       flag (edge 8) move with the pipeline. Built as written, the gate
       leaves the lane output valid stuck high at the end of pass 19 and the
       flag misses the slice's write edge in the product pass, each caught
       by an RTL assertion.
     - The plan gives the grade's enable (edges 3 to 10) and flag (edge 9),
       as the grade's RTL has them.
     - grade bench (assertions on), ``make f150-latency``
     - passed
   * - GR-02
     - medium
     - The grade's logic does not fit the die at the 133 MHz block's
       floorplan window: it starts at 54.4% of the core against 50% to
       54%, and the note did not state its area.
     - The design note derives the area and keeps the die for the drop-in
       footprint. The grade's floorplan check has its own window of 52% to
       56%.
     - ``make f150-check-floorplan``
     - see the release run
   * - GR-03
     - medium
     - No bench run puts a STOP on the edge that takes a pair's first beat,
       so a formatter that drops the same-cycle beat term abandons such a
       pair and the bench does not see it.
     - The grade's bench has the run ``+test=stop_first`` (beat 0 of the
       measurement stream, of both, of the reference stream, and a STOP one
       edge ahead). It fails on that mutant (20 errors).
     - grade bench ``stop_first``
     - passed
   * - GR-04
     - low
     - The unit benches of the changed lane and peak tracker ran only on
       release 1.0's RTL, and the lane bench had its latency fixed at 5.
     - The lane bench takes its latency as a parameter, and
       ``make f150-unit-test`` runs the lane (latency 6), peak tracker and
       result register benches on the grade's RTL. The result bench models
       the CLEAR rule of releases 1.1 and 1.2 there, which it had not been
       given for release 1.1.
     - ``make f150-unit-test``
     - passed
   * - GR-05
     - low
     - The interface and plan gave only the 133 MHz clock, eight core cycles
       for the 60 ns reset and the crossing's window at 7.518 ns, and the
       CLEAR rule named releases 1.0 and 1.1 only.
     - The interface and plan give the grade's figures (150 MHz, nine
       cycles, K5 at 26.7 to 33.3 ns after C1) and name release 1.2 with
       the 1.1 rule.
     - reading
     - done

The reading found the grade's cycle budget (9,463 cycles, with the product
pass at edge 5,135 + s and its saturations counted at 5,147 + s), its pass
latency of 12 in every pass, the pass spacing and bank conflicts with writes
one edge later, the top-bit record, the peak capture change and the lane's
arithmetic widths sound. It did not time the ``first`` inputs in the new
formatter or look at X behaviour of an unknown stream valid.

150 MHz grade at lower power
----------------------------

Release 1.3's change of the plan (the clock gates of the lane's sum slots, the
sequencer's write slots, pair count, centres and window data, and the
crossing's core-side capture, holding and response registers) was reviewed
against the requirements, the plan and the change's design note (Cavite-RCOR
150 MHz grade at lower power), with the RTL patch for the exact enables. The
reading worked each gate's load cycles, the bank enables, reset, scan shift,
the first cycle after a CLEAR, a STOP and a reset, and the slot buffers'
equivalence to the delay lines through, by hand and in short side-by-side
simulations of the release 1.2 and 1.3 units (lane 200,000 cycles with a reset
every 5,000, sequencer 400,000 cycles with 71 pair starts, crossing with two
clocks and random resets), each of which mismatched on six forms with one
enable term removed or a slot pointer shifted. It did not run a proof, static
timing, the clock tree, the crossing check or a scan shift simulation; those
are the rows' tests.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 14 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - LP-01
     - none
     - A gate whose enable misses a load cycle. Every group's release 1.2
       load cycles were listed against its enable: the pair count on a START
       with a pair start (both terms open it) and on START with STOP (neither
       changes the count), the centres when LOAD_CENTRE, a pair start and a
       peak result coincide (all three terms are ORed), the capture during a
       window read (``new_request`` excludes it in both forms), the holding
       and response registers on a RESULT_LO read and a window answer. No
       cycle is missed.
     - none needed
     - ``make lp-proofs``, ``make lp-unit-test`` (fault forms included)
     - passed
   * - LP-02
     - none
     - A port enable that drops a read whose data is used. The patch touches
       no read request, crossbar or bank; ``write_valid`` and the write
       address leave stage 10 and the bank flags stage 9, as in release 1.2.
     - none needed
     - the bench's slice enable assertions; ``tests/lp/bank_use.sh`` on
       release 1.3
     - passed: the same port use as release 1.2, read for read
   * - LP-03
     - low
     - Reset in mid-traffic. The slot pointers restart at 0 while the
       unreset slots keep their contents, so for up to ten cycles the
       sequencer's write tile, bank and word, and for four lane edges the
       lane's ``out_a``, differ from release 1.2's with their valid low;
       ``write_hit`` and the lane output valid mask them before any pin.
       The design note's claim of equivalence at the ports did not say so.
     - The equivalence checks compare those outputs where their valid is
       high, and the design note says why.
     - ``make lp-proofs`` (resets free after the first cycle); the bench's ``resets`` run; ``make lp-fourstate``
     - passed
   * - LP-04
     - none
     - Scan shift. All 22 new gates take ``scan_enable`` at SCE, the lane's
       slot gates sit under the lane's own gate, which also opens in shift,
       and every new register is a flop of clk_core, so no chain gains a
       lockup latch. The risk left is hold in shift between chain neighbours
       on branches of different depth.
     - none needed
     - ``make lp-scan-shift``; shift-mode hold at sign-off
     - passed (runs B3 and B4, four chains of 1,239); shift hold at sign-off as in the run record
   * - LP-05
     - none
     - The first cycle after a CLEAR (it reaches only the counters), a STOP
       (the count gate stays shut and the count holds, a LOAD_CENTRE in the
       same command still opens the centre gate) and a reset (LP-03).
     - none needed
     - the bench's ``clear``, ``stop_first`` and ``resets`` runs
     - passed
   * - LP-06
     - none
     - The slot buffers against the delay lines. Stage 9 after edge n + 1
       takes the slot that edge n + 1 writes again, last written at edge
       n - 7, so it holds the request of edge n - 8, as release 1.2's stage 9
       does; the lane's four slots give the sum of four lane edges before.
       When the lane's clock stops, its pointer and slots stop with it.
     - none needed
     - ``make lp-proofs``, ``make lp-unit-test`` (fault forms included)
     - passed
   * - LP-07
     - medium
     - The plan still said that the sequencer and the crossing are clocked
       without a gate, and its gate table lacked the new gates.
     - The plan's clock section gives release 1.3's gates and enables in a
       table of their own.
     - this reading
     - fixed
   * - LP-08
     - medium
     - Cascaded gates. The lane's slot registers sit two gates deep and the
       lane's other registers one, and the paths from the sum register to
       the slots and from the slots to the output register cross that
       difference; residual skew becomes hold repair.
     - The run record gives the slot sinks' latency against the lane's
       sinks and the hold cells against run S12.
     - ``scripts/lp/gate_report.tcl`` on run B3's database
     - measured: the slot registers' mean clock arrival is 0.08 ns (lane 0) and 0.05 ns (lane 1) after the lane's other registers at the slow corner; hold delay cells 1,168 in run B3 against 911 in run S12
   * - LP-09
     - low
     - The design note called the new enables short local logic, but
       ``pair_start`` holds ``peak_reads_done`` from the peak tracker and
       ``stop_command`` from the crossing, and they now end at a gate's
       enable, which is checked earlier than a register's data input.
     - The design note says so.
     - the clock gating checks at sign-off, slow corner
     - passed: the new gates' enables have +1.90 ns (``u_gate_count``) or more of setup slack at the slow corner
   * - LP-10
     - medium
     - The crossing's capture is now clock-gated instead of held by a
       multiplexer; whether the crossing check takes a gate whose enable
       follows from the request synchronizer as qualified was unverified.
     - none in the design; the qualified scheme names clock gates
     - the sign-off's crossing check on release 1.3
     - passed (crossings, 6 of 6 items, in runs B1 and B4)
   * - LP-11
     - high, for the power figure
     - The design note's own figures show that the sign-off's macro power
       takes each bank port's memory enable and read or write enable as
       independent, although they are one net, so the banks' access power
       reads 15.9 mW low (31.74 mW for the eight against 15.86 mW on release
       1.2's power run).
     - None in the design. ``scripts/lp/bank_power.py`` gives the corrected
       figure from a sign-off power run, and release 1.3 misses its 88.0 mW
       ceiling on it (row ``lp-bank-power`` of ``signoff/pending``).
     - ``make lp-bank-power``, ``make lp-repair-bank-power``
     - open
   * - LP-12
     - low
     - Small faults of the design note: its unit table counted the clock
       gates twice, its cell estimate did not follow from its rows, "fewer
       hold multiplexers" applies only to the window data and the crossing,
       and a column named run S11 for a figure of run S12.
     - Corrected in the design note, with the synthesized cell count.
     - this reading
     - fixed

The reading found every gate's enable open on every load cycle, the bank
enables and the read data path untouched, and the slot buffers exactly
equivalent to the delay lines in edges of their own clock. It did not check
whether the slice placement script, the bench or the bank use monitor name the
removed stage registers.

Port repairs
------------

Releases 1.4 and 1.5 repair three faults at the ports that every release up to
1.3 has. Each row gives the case, the repair in the RTL patch and the test that
fails on the released RTL and passes on the repaired one. The bench runs and
the sign-off's fault check passed under ``signoff run --only
lock,design,bench,faults`` on both repaired configurations (15 of 15 and 16
of 16 bench items, 2 of 2 faults each), and ``make repair-unit-test`` passed.
The reset capture bench fails on releases 1.1 and 1.3 with 504 errors each, for
example ``STATUS read acknowledged at edge 35 gave 4000003b, which no source of
001 held``, the previous RESULT_LO word returned as STATUS.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 14 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - PR-01
     - medium
     - The framing events are registered once more before they reach the
       counters, so FRAMING and FRAME_COUNT change one edge after the edge
       on which a framing event disarms the core. A STATUS read that the core
       samples on the edge right after the beat's returns 0x00000000 (ARMED,
       LOADING and FRAMING all clear) where 0x00000010 is due, and
       FRAME_COUNT read the same way returns 0 where 1 is due, so a host that
       polls STATUS can see a run end with no framing flag.
     - The register views count the events on their way with the flag and
       the count. The counter registers and the CLEAR rule of release 1.1 are
       unchanged.
     - bench ``framing_edge``; sign-off fault ``framing_view``
     - passed
   * - PR-02
     - medium
     - A window read is served only when the engine is idle or loading. A
       finished pair that waits for the result register leaves port A free
       but holds the read, so with ``res_ready`` low the read, and every
       access behind it, STOP and STATUS included, waits for as long as the
       result sink waits.
     - The read is also served while a finished pair waits. The peak
       tracker's first read comes two edges after the edge that leaves the
       wait, after the window's read, so the two never meet on port A. The
       interface (Bank window) gives the bound of about 8,500 clk_core
       cycles, which now holds whatever ``res_ready`` does.
     - bench ``window_wait``; sign-off fault ``window_wait``
     - passed
   * - PR-03
     - medium
     - Each domain reads the other's reset straight from its synchronizer,
       which the reset clears at once. When ``rst_core_n`` falls in the
       setup window of the clk_cfg edge that takes a read's answer, the
       acknowledge, the core access flag and the read data's clock gate can
       resolve differently, so ``cfg_ack`` rises with the previous read's
       word, or the read data register gets a runt clock and loads only some
       bits. The core side reads the received register reset the same way.
     - Each domain registers the received reset once more with its own
       clock and reset, and every register that reads it takes that copy, so
       all see the reset on the same edge. An answer taken on that edge comes
       whole from before the reset; the design plan (Clocks and resets) gives
       the rule.
     - unit bench ``reset_capture`` (``make repair-unit-test``)
     - passed

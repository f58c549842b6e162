Cavite-RCOR design plan
=======================

Cavite-RCOR is the two-dimensional Rayleigh correlator of an OFDR strain
interrogator, built in IHP SG13G2 at 133 MHz. It takes a measurement tile and
a reference tile, each 64 spectral bins by 16 fiber segments of complex Q1.15
samples, takes both two-dimensional FFTs, multiplies the measurement spectrum
by the conjugate of the reference spectrum, transforms the product back, and
reports the correlation peak with fractional coordinates on a 64-bit result
stream. The peak's bin coordinate gives the spectral shift and its segment
coordinate the fiber elongation.

The block is one flat level, ``rcor``, with eight 256x32 two-port SRAMs and
about 31,000 logic cells. Because the level is flat, sign-off timing is flat
timing: every path from port to register, register to register and register to
SRAM pin is timed in one netlist with its extracted parasitics, and no timing
model of a sub-block is used.

The ports, the register map and what you see at them are given in the
interface specification (Cavite-RCOR interface, all sections). This document
gives the arithmetic, the memory map, the schedule, the resets and the
physical plan, fully enough to build a bit-exact model from.

Number formats
--------------

A sample is a 32-bit word with the real part in bits 31:16 and the imaginary
part in bits 15:0. Each part is a two's-complement Q1.15 number, so the part
``p`` stands for ``p / 32768``.

A part *uses the top bit* when its bit 14 differs from its bit 15, which is
the case exactly when the part lies outside [-16384, 16383].

Every right shift in this document is arithmetic, so ``x >> n`` is the floor
of ``x / 2^n``. *Rounding half up* by ``n`` bits is ``(x + 2^(n-1)) >> n``.
*Saturation* clamps a value to [-32768, 32767]. Each real or imaginary part
that is clamped counts as one saturation.

Sample addresses and the bank map
---------------------------------

Beat ``n`` of a tile (0 to 1,023) is segment ``n / 64``, bin ``n % 64``, and
its sample address is ``a = n``, so ``a[9:6]`` is the segment and ``a[5:0]``
the bin.

Tile M (measurement) is held in banks M0 to M3 and tile R (reference) in
banks R0 to R3. The sample at address ``a`` is in bank ``{b1, b0}`` of its
tile, at word ``a[9:2]``, where:

* ``b0`` is the XOR of all ten address bits;
* ``b1`` is the XOR of the even-numbered bits ``a[0]``, ``a[2]``, ``a[4]``,
  ``a[6]`` and ``a[8]``.

The map is a bijection, because ``a[0]`` follows from ``b1`` and the word,
and then ``a[1]`` from ``b0``. Addresses that differ only in bits ``2k`` and
``2k+1`` fall in four different banks, which is what keeps every pass free of
bank conflicts.

Twiddle table
-------------

The table holds W64^k = exp(-2 pi j k / 64) for k = 0 to 31, each part
rounded to the nearest integer of ``32768 * cos`` and ``-32768 * sin`` and
then saturated. No entry lies on a rounding tie. Entry 0 is therefore
(32767, 0), and entry 16 is (0, -32768). A conjugate twiddle is never
stored: the multiplier takes it by the signs of its cross terms, because the
conjugate of entry 16 does not fit 16 bits.

Complex multiply
----------------

For ``d = (dr, di)`` and ``w = (wr, wi)``, each part a 16-bit signed value:

.. list-table::
   :header-rows: 1

   * - Mode
     - Real sum
     - Imaginary sum
     - Rounding
   * - twiddle
     - ``dr*wr - di*wi``
     - ``dr*wi + di*wr``
     - half up by 15 bits
   * - conjugate twiddle
     - ``dr*wr + di*wi``
     - ``di*wr - dr*wi``
     - half up by 15 bits
   * - product (``d`` from M, ``w`` from R)
     - ``dr*wr + di*wi``
     - ``di*wr - dr*wi``
     - half up by 16 bits

The sums are exact. Each part is rounded as shown and then saturated.

The butterfly
-------------

A pass on address bit ``p`` of a tile pairs each address ``a`` whose bit ``p``
is 0 with ``a + 2^p``, 512 pairs in all. With ``u`` the sample at ``a`` and
``v`` the sample at ``a + 2^p``, each part is processed as follows:

* If the pass halves: ``s = (u + v + 1) >> 1`` and ``e = (u - v + 1) >> 1``.
  ``e`` can reach +32768, for ``u = 32767`` and ``v = -32768`` only, and the
  multiplier takes that value exactly.
* Otherwise: ``s = u + v`` and ``e = u - v``. These cannot leave the 16-bit
  range, because a pass that does not halve follows a pass (or a load) whose
  outputs all lie in [-16384, 16383].

The pass writes ``s`` back to ``a`` and ``mul(e, W64^k)`` to ``a + 2^p``, in
twiddle mode for a forward pass and in conjugate twiddle mode for an inverse
pass. Only the multiplier can saturate.

Twiddle index
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Pass
     - Bin bit ``p`` (0 to 5)
     - Segment bit ``p`` (6 to 9)
   * - forward
     - ``a[p-1:0] << (5 - p)``
     - ``a[p-1:6] << (11 - p)``
   * - inverse
     - ``rev(a[5:p+1]) << p``
     - ``rev(a[9:p+1]) << (p - 4)``

``rev`` reverses the order of the bits in its field, and an empty field
(``p = 0`` for a forward bin pass, ``p = 6`` for a forward segment pass,
``p = 5`` and ``p = 9`` for an inverse pass) is 0. Every index is below 32.

Passes and exponents
--------------------

Each tile has an exponent, and each tile has a *top-bit record*, which is set
when any part written by its last step used the top bit.

1. Load. Both tiles are written in beat order. Each tile's exponent is 0 and
   its record covers the samples loaded.
2. Forward transform, 20 passes in the order M5, R5, M4, R4, M3, R3, M2, R2,
   M1, R1, M0, R0, M9, R9, M8, R8, M7, R7, M6, R6 (tile and bit ``p``). This
   is radix-2 decimation in frequency, in place. A pass halves exactly when
   its tile's record is set, and its tile's exponent then steps by one. The
   pass then replaces the record with its own. After the 20 passes, each tile
   holds its spectrum with both indices bit-reversed within their fields.
3. Product pass. For every address ``k``, ``M[k]`` is replaced by
   ``mul(M[k], R[k])`` in product mode. The product pass always halves (its
   rounding is by 16 bits), so the product's exponent is ``eM + eR + 1``.
   Tile M's record is then that of the products.
4. Inverse transform, 10 passes on tile M in the order M0, M1, ..., M9, with
   conjugate twiddles and the same halving rule. Its input is in bit-reversed
   order, so its output is in natural order. The number of inverse passes that
   halved is ``eI``.

Tile M then holds the circular cross-correlation surface
``c[t] = sum over n of m[n + t] * conj(r[n])`` (indices modulo 64 in the bin
field and modulo 16 in the segment field, and ``m``, ``r`` and ``c`` in
integer parts), scaled by ``2^-(eM + eR + 1 + eI) / 32``, with the rounding
and saturation above. The factor 1/32 is the 1,024 gain of the unscaled
inverse against the 2^-15 of the product's Q1.15 scaling.
The result reports ``E = eM + eR + 1 + eI`` (1 to 31).

A tile that is a copy of the other, shifted by ``(ts, tb)``, gives its peak at
segment ``ts`` and bin ``tb``.

Peak tracker
------------

The tracker keeps a centre ``(cs, cb)``, a segment and a bin. After a core
reset the centre is (0, 0). A load-centre command sets it for the next tile
pair (interface specification, control register).

Magnitude squared is ``P = re^2 + im^2``, an exact 32-bit unsigned value.

Window
  16 bins by 4 segments: segments ``cs - 2`` to ``cs + 1`` and bins
  ``cb - 8`` to ``cb + 7``, both modulo their field. The peak is the largest
  ``P`` in the window. Of equal values, the first in the order of segment
  offset (-2 to +1) and then bin offset (-8 to +7) is taken.

Neighbours
  ``P`` at bins ``pb - 1`` and ``pb + 1`` of the peak's segment and at
  segments ``ps - 1`` and ``ps + 1`` of the peak's bin, modulo their fields.
  They may lie outside the window.

Parabola fit
  For each axis, with ``y-``, ``y0`` and ``y+`` the lower neighbour, the peak
  and the upper neighbour, ``N = y- - y+`` and ``D = 2*y0 - y- - y+`` are
  exact signed values. If ``D <= 0`` the fraction ``F`` is 0. Otherwise
  ``Q = 128`` when ``|N| >= D`` and ``Q = floor(128*|N| / D)`` when not, and
  ``F = -Q`` for ``N > 0``, ``F = Q`` for ``N <= 0``. ``F / 256`` is the
  fitted offset ``(y- - y+) / (2*(y- - 2*y0 + y+))``, truncated toward zero
  to 8 fractional bits and held to half a bin.

Coordinates
  The bin coordinate is ``(pb*256 + Fb) mod 2^14`` and the segment
  coordinate ``(ps*256 + Fs) mod 2^12``, unsigned with 8 fractional bits.

The peak ``(ps, pb)`` becomes the centre for the next tile pair.

Result word
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - ``P`` at the peak
   * - 31
     - saturated: some part of this pair was saturated
   * - 30:26
     - exponent ``E``
   * - 25:12
     - bin coordinate
   * - 11:0
     - segment coordinate

Engine and schedule
-------------------

Two butterfly lanes (``LANES`` = 2; 1 is accepted by the RTL, which gives
about 17,700 cycles a tile pair) each take one pair a cycle. In a pass on bit
``p``, lane 0 takes the pair at ``x`` and lane 1 the pair at ``x XOR 2^q``,
where ``q = p XOR 1``. The four addresses differ only in bits ``p`` and ``q``,
so they lie in the four banks of the tile, and the writes go back to the same
four banks through port B while port A reads. In the product pass, lane 0
takes ``M[k]`` and ``R[k]`` (banks ``b`` of both tiles, one column) and lane 1
takes ``M[k XOR 1]`` and ``R[k XOR 1]`` (banks ``b XOR 3``, the other side).
The peak tracker reads groups of four bins that differ in address bits 1:0,
one from each bank of tile M.

Lane pipeline
^^^^^^^^^^^^^

Edges are counted from the sequencer's read-address register. The pass
latency L, from that register to the edge on which the bank takes the write,
is 11 cycles, against the limit of 12. A 16 x 16 product does not fit one
cycle at the slow corner, so the multiply takes two stages: each operand is
multiplied by the two bytes of the other, and the byte products are joined on
the next edge (run P02 missed setup by 0.28 ns in that stage with one).

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Placed
   * - 0
     - read address
     - sequencer, centre
   * - 1
     - bank read address (port A)
     - bank slice, at the address pins
   * - 2
     - the bank samples the address
     - bank
   * - 3
     - read data, registered at once
     - bank slice, at the DOUT pins
   * - 4
     - lane input, after bank selection
     - lane
   * - 5
     - sum and difference, halved if the pass halves
     - lane
   * - 6
     - byte products (16 x 8)
     - lane
   * - 7
     - products joined
     - lane
   * - 8
     - products added, rounded and saturated
     - lane
   * - 9
     - lane output
     - lane
   * - 10
     - write data and write address, after bank selection
     - bank slice, at the DIN pins
   * - 11
     - the bank takes the write
     - bank

Cycle budget
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Load both tiles in parallel
     - 1,024 + 3
   * - 20 forward passes, M and R alternating, so that one tile drains while
       the other is read
     - 20 x 256 + L = 5,131
   * - Product pass, two products a cycle
     - 512 + L = 523
   * - 10 inverse passes, each waiting for the last to drain
     - 10 x (256 + L) = 2,670
   * - Peak search, neighbours, fits and result register
     - at most 100
   * - Total, first accepted beat to result beat
     - at most 9,451, against the limit of 9,800

A forward pass on one tile starts 512 cycles after the last one on the same
tile, so that tile's writes (L cycles after its last read) and its top-bit
record are complete before it is read again. The next tile pair's load starts
as soon as the peak tracker has read its last sample of tile M, so the fits
and the result word overlap the next load. If the result register is still
full when the passes end, the finished pair waits before its peak search until
the register is empty. No result is lost or overwritten.

The schedule is fixed from the clk_core edge that takes the last beat of a
pair (the later of the two streams' beat 1,023). The first forward pass loads
its first read address 3 edges later, and the product pass loads the read
address of step ``s`` (products ``2s`` and ``2s+1``, both lanes) on edge
5,134 + ``s`` after the last beat, 3 edges and the 5,131 cycles of the
forward passes later, which is edge 0 of the lane pipeline. A
clamped part is counted on the edge on which the bank takes the part's write
(edge 11), so SAT_COUNT takes the saturations of product step ``s`` on edge
5,145 + ``s`` after the last beat.

The 150 MHz grade
^^^^^^^^^^^^^^^^^

Release 1.2 runs clk_core at 6.666 ns, where a 16 x 8 byte product does not
fit one cycle. Its lanes form each product from four 16 x 4 nibble products,
so the lane has one stage more and the pass latency L is 12 cycles, the
limit. The sequencer carries each request and lane valid one edge further,
so the lane's clock gate is enabled by a pair at any of edges 3 to 10, and a
pass write flags its bank for the next cycle as it reaches edge 9. Everything
else in the engine is as above. The reasons and the timing of each stage are
given in the grade's design note (Cavite-RCOR 150 MHz grade).

.. list-table:: Lane pipeline of the 150 MHz grade
   :header-rows: 1

   * - Edge
     - Register
   * - 0 to 5
     - as above
   * - 6
     - nibble products (16 x 4)
   * - 7
     - byte products (16 x 8)
   * - 8
     - products joined
   * - 9
     - products added with the rounding constant
   * - 10
     - lane output, rounded and saturated
   * - 11
     - write data and write address, after bank selection
   * - 12
     - the bank takes the write

With L = 12 the forward passes take 20 x 256 + 12 = 5,132 cycles, the product
pass 524 and the inverse passes 10 x 268 = 2,680, so a tile pair takes at
most 9,463 cycles from its first accepted beat to its result beat. The
product pass loads the read address of step ``s`` on edge 5,135 + ``s`` after
the last beat, and SAT_COUNT takes that step's saturations on edge
5,147 + ``s``. The peak search, the fits and the result register keep their
cycles, so the readies for the next pair still rise 19 cycles before
``res_valid``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Uncertainty (hold, setup)
   * - ``clk_core``
     - 7.518 ns (6.666 ns in the 150 MHz grade)
     - 40 ns
     - 0.05 ns, 0.23 ns
   * - ``clk_cfg``
     - 20 ns, asynchronous to ``clk_core``
     - 40 ns
     - 0.05 ns, 0.6 ns

In ``func`` mode ``scan_mode`` and ``scan_enable`` are 0. In ``shift`` mode
both are 1, both clocks run at 25 MHz and four scan chains shift. In
``scan_mode`` the reset synchronizers are bypassed and every clock gate is
enabled by ``scan_enable``.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Each domain also receives the other's reset
through a reset synchronizer of its own clock and registers the received
reset once more, so that every register that reads it sees it on the same
edge. A domain therefore sees the other enter reset on its first edge after
the assertion (or the second, if the assertion falls in that edge's setup
window) and leave it three to four of its own cycles after the release. In
releases 1.0 to 1.3 the received reset is read straight from the
synchronizer, which clears it at once, so registers of one domain can take it
on different edges when it falls close to one.

Reset of the core alone
  ``rst_core_n`` clears every register of the clk_core domain: the core is
  disarmed, ``meas_ready``, ``ref_ready`` and ``res_valid`` are low, a result
  word not yet taken is lost, the counters, the last result and the centre
  are cleared, and the crossing's core side is cleared. The SRAM contents are
  kept. On the clk_cfg side, the register file keeps its contents. An access
  that needs the core waits without an acknowledge until the core is out of
  reset, and is then carried out from the start. An access that was in flight
  when the reset came is repeated in the same way, unless its answer has
  arrived by the first clk_cfg edge after the reset (the second, if the reset
  falls in that edge's setup window), which registers the reset and takes
  that answer. The answer comes whole, acknowledge and read data together,
  from the core before the reset. Every other acknowledge and its read data
  come from the core after the reset. After the release the core stays
  disarmed, with both ready outputs low, until a start command.

Reset of the register side alone
  ``rst_cfg_n`` clears the register file to its reset values, drops
  ``cfg_ack`` and ends any access in progress without an acknowledge. The
  requester must raise ``cfg_req`` again after the reset (or hold it, in
  which case it is taken once the reset has ended). The core keeps running,
  with the armed state, pair count and centre that earlier commands set. A
  command that the core serves by its first clk_core edge after the reset
  (its second, if the reset falls within the first edge's setup window)
  still acts, a later one is abandoned, and the answer of any access is
  discarded.

Both resets
  Each side keeps its handshake state cleared while either domain is in
  reset, so both restart from the same state.

Minimum reset length
  Each reset must be held low for at least 60 ns, which is three cycles of
  clk_cfg and seven of clk_core (nine in the 150 MHz grade). The assertion
  acts at once in its own domain, and the other domain sees it on its first
  edge after the assertion (the second, if the assertion falls in that
  edge's setup window). The length lets every reset synchronizer, in both
  domains, see the reset at a clock edge, so the handshake registers on both
  sides are held clear for at least two clk_cfg edges together.

The configuration crossing
^^^^^^^^^^^^^^^^^^^^^^^^^^

The register file lives in the clk_cfg domain. Every access that needs the
core makes one round trip: the clk_cfg side loads a request register (kind,
address, command bits and the whole configuration) and flips a request
toggle. The core sees the toggle through a two-flop synchronizer, acts on the
request, loads a response register and flips a response toggle, which reaches
the clk_cfg side through another two-flop synchronizer. Request and response
registers have no reset and change only while no handshake is open, so they
are stable whenever they are sampled. The received toggles pass one register
more than the received reset, and the reset takes priority, so a toggle that
a reset cleared is never taken as a completed access.

Because every command carries the register file's contents as they are when
the command is written, the core always acts on the register file. The core
keeps no configuration beyond what the last command set.

Crossing handshake
^^^^^^^^^^^^^^^^^^

The register file (``rcor_regs``) decides for each access whether it is local
or needs the core, and the crossing (``rcor_cdc``) carries the core accesses.
Each side owns one toggle. The clk_cfg side flips the request toggle when it
loads the request register, and the clk_core side flips the response toggle
on the edge that loads the response register or issues the command. Each toggle
reaches the other domain through a two-flop ``rcor_sync`` and one more
register, and a handshake is open while the request toggle and the received
response toggle differ. The request and response registers have no reset and
are loaded only while their direction has no handshake open, so every sample
taken across the crossing is of a stable word.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Function
   * - ``request_toggle_q``, ``waiting_q``
     - clk_cfg
     - clk_cfg reset, and held clear while the core is in reset
     - request toggle and open handshake
   * - ``request_*_q``
     - clk_cfg
     - none
     - kind, address, CTRL bits, CENTRE and TILES, loaded with the flip
   * - ``u_request_sync``, ``request_seen_q``
     - clk_core
     - clk_core reset, and ``request_seen_q`` held clear while clk_cfg is
       in reset
     - received request toggle
   * - ``core_*_q``, ``command_*_q``
     - clk_core
     - none
     - the request taken into the core domain, with the edge that sees it
   * - ``response_toggle_q``, ``serve_q``, ``command_valid_q``,
       ``window_request_q``
     - clk_core
     - clk_core reset, and held clear while clk_cfg is in reset
     - service of the request
   * - ``response_data_q``
     - clk_core
     - none
     - read data, loaded on the edge that flips the response toggle
   * - ``holding_q``
     - clk_core
     - clk_core reset only
     - high half held by the last RESULT_LO read
   * - ``u_response_sync``, ``response_seen_q``
     - clk_cfg
     - clk_cfg reset, and ``response_seen_q`` held clear while the core is
       in reset
     - received response toggle
   * - ``u_core_alive``, ``u_cfg_alive``
     - clk_cfg, clk_core
     - ``rst_core_n``, ``rst_cfg_n``
     - the other domain's reset, seen at once and released after two to
       three local edges
   * - ``core_alive_q``, ``cfg_alive_q``
     - clk_cfg, clk_core
     - clk_cfg reset, clk_core reset
     - the received reset, registered once more, the only copy that the
       side's logic reads

The register port inputs go straight to clk_cfg registers, since they come
with the 11 ns west budget and are held until ``cfg_ack``. CENTRE, TILES and
the read data register are clock gated, each enabled only by a write to it
(the read data register by the acknowledge of a read).

Core access, cycle by cycle
"""""""""""""""""""""""""""

Edges C0 to C8 are clk_cfg edges, C0 being the first to sample ``cfg_req``
high. K1 to K5 are clk_core edges, K1 being the first after C1 whose first
synchronizer stage takes the new toggle.

.. list-table::
   :header-rows: 1

   * - Edge
     - What happens
   * - C0
     - ``cfg_req`` is sampled high and the address decoded as a core access.
   * - C1
     - The request register is loaded and the request toggle flips.
   * - K1, K2
     - The two stages of ``u_request_sync`` take the toggle.
   * - K3
     - ``request_seen_q`` takes it, and it now differs from the response
       toggle.
   * - K4
     - The request is captured into ``core_*_q`` and ``command_*_q``.
   * - K5
     - A read samples its register into ``response_data_q`` (RESULT_LO also
       loads ``holding_q``), or a command raises ``command_valid`` for one
       cycle. The response toggle flips on the same edge.
   * - C3, C4
     - The two stages of ``u_response_sync`` take the response toggle.
   * - C5
     - ``response_seen_q`` takes it, and ``response_done`` is high until C6.
   * - C6
     - ``cfg_ack`` rises and a read loads ``cfg_rdata``.
   * - C7
     - The first edge that samples ``cfg_req`` low drops ``cfg_ack``.
   * - C8
     - The earliest edge that can take the next request.

K1 falls up to one core period (7.518 ns) after C1. A first stage can miss
the change only when it lands on a core edge, and then takes it one period
later, which is still within that range. K5 therefore falls 30.1 to 37.6 ns
after C1, always inside the cycle before C3 with 2.4 ns to spare, so the
round trip does not depend on the phase between the clocks. In the 150 MHz
grade K5 falls 26.7 to 33.3 ns after C1, with 6.7 ns to spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Register read or command, edge that samples ``cfg_req`` to the edge
       that raises ``cfg_ack``
     - 6 clk_cfg cycles, worst case and every case
   * - Back-to-back core accesses at the fastest legal rate
     - one every 8 clk_cfg cycles
   * - Back-to-back local accesses
     - one every 3 clk_cfg cycles
   * - Window read
     - about 6 clk_cfg cycles plus the sequencer's wait

A window read raises ``window_request`` with ``window_addr`` at K5 in place of
the answer. The sequencer answers once with ``window_done`` and the word, and
the next core edge loads the response, drops the request and flips the
response toggle. ``cfg_ack`` follows on the fourth clk_cfg edge after that,
or the fifth if the first stage misses the change.
The CTRL bits go to the core as written, and the sequencer applies STOP over
START.

In the crossing unit testbench (``tests/unit/cdc/run.sh``, seeds 1 to 8, one
random clock phase each), every register read and command made away from a
reset took exactly 6 cycles.

Resets
""""""

Both reset synchronizers assert at once, and each side registers the other
domain's received reset once more on its own clock (``core_alive_q``,
``cfg_alive_q``), so every register of the side sees it on the same edge.
Each side holds its handshake state clear from its second edge after the
other domain enters reset (its third, if the reset falls within the first
edge's setup window). Each received toggle passes two synchronizer stages and
``response_seen_q`` or ``request_seen_q``, one register more than the
received reset, and the clear has priority, so a toggle changed by a reset is
never taken as an answer. Releases 1.0 to 1.3 read the received reset
straight from its synchronizer, which the reset clears at once, so there
registers of one side can take it on different edges when it falls close to
one.

Core reset
  The core side is cleared at once, including the response toggle and
  ``holding_q``. ``core_alive`` falls on the first clk_cfg edge after the
  reset (the second, if the reset falls within that edge's setup window), and
  from then on the register file ignores ``response_done``. An answer that has
  arrived by that edge is still taken on it, acknowledge and read data
  together, with the data from before the reset. A later answer is dropped,
  and the access stays pending with ``cfg_ack`` low. When ``core_alive``
  rises, three to four clk_cfg edges after the release, the request is sent
  again from the start with the register values of that moment, so its
  acknowledge and read data come from the core after the reset. Local
  accesses go on as usual throughout.

Register reset
  ``rst_cfg_n`` clears the register file, ``cfg_ack``, ``cfg_rdata`` and the
  clk_cfg side of the crossing at once. The core side clears on its second
  clk_core edge after the reset (its third, if the reset falls within the
  first edge's setup window). A command or read served on the first edge
  still acts, and any later one is abandoned, with ``window_request``
  dropped. The response register is left as it is and is never
  read. If a RESULT_LO read had been served before the reset, ``holding_q``
  keeps the high half it took. If you hold ``cfg_req`` through the release,
  the access is taken on the first clk_cfg edge after the register file
  leaves reset.

Both resets
  Each side is held clear by its own reset and by the other's, and both start
  again with both toggles at 0.

The synchronizer chains themselves are cleared only by their own domain's
reset. While the other domain is in reset its toggle is 0, and the receiving
side stays clear until two of its own edges after the release, by which time
both stages hold 0. This holds for any reset length.

The received reset reaches the handshake registers through one register of
the receiving clock, and the toggle through three, so the clear stays ahead
of a toggle that the reset changed even when the first synchronizer stage
takes the change on the edge right after the reset.

Floorplan
---------

The die is a 4:1 rectangle, long axis east to west. Its size is fixed at RTL
freeze from the measured cell area at 52% starting utilization. The RTL was
frozen at commit 34448fe, whose synthesis gives 506,029 um2 of cells; with
the SRAMs' 770,133 um2 the core needs 2,454,158 um2. The core sits 9.60 um
inside the die on the east and west edges and 7.56 um (two rows) on the north
and south edges. The fewest whole rows whose 4:1 die, less these margins,
still holds that area are 206, so the core is 3,156.00 by 778.68 um
(2,457,514 um2, 51.9% starting utilization) and the die is 3,175.20 by
793.80 um (2,520,474 um2), exactly 4:1 on the site and row grid.
``scripts/outline.py`` derives these figures from the synthesized cell count.

The first layouts used a core of 3,121.44 by 786.24 um, of aspect 3.970,
whose margins made the die 3.919:1. The die is the strip that the chip
floorplan reserves, so the outline was reshaped to make the die, not the
core, 4:1. The floorplan check fails a die whose aspect is more than 0.5%
from 4:1 or whose area is over 2,530,000 um2. After freeze, a change to the RTL
needs a reason from a report, a review or a failing test. The trial
estimate was about 650,000 um2 of cells and 770,000 um2 of SRAM (eight macros
of 702.83 x 136.97 um), a core of about 2.7 mm2.

Tile M's banks form the north row in R0 orientation, so that their pins (all
on the bottom edge, Metal2) face south into the logic. Tile R's banks form
the south row in MX orientation, facing north. Bank ``b`` sits in column
``b``, west to east, so each bit of M and R banks of the same index lines up
in x. Columns 0 and 1 form the west side, served by the west crossbar, and
columns 2 and 3 the east side. The macros are flush with the north and south
core edges, with a centre gap between columns 1 and 2 for the engine's
vertical feed and the port wiring.

The engine's and crossbars' datapath registers are placed by script in bit
slices. Each bank's address, read data and write data registers sit in a row
beside the bank's pin edge, bit ``i`` at the x of the bank's ``A_DOUT[i]`` and
``B_DIN[i]`` pins. The lane registers sit in bit-ordered columns at the
centre. After routing, no scripted register may sit more than two rows from
its slice site, and bit order within each slice must hold.

Power, clock and scan
---------------------

The grid uses Metal1 followpins, Metal5 straps over the SRAMs' upright
Metal4 supply pins and TopMetal1 straps, which are also the block's supply
pins. TopMetal2 belongs to the chip grid and is not used, and signals stay at
or below TopMetal1. Static IR drop is at most 3% on each rail.

The clk_core tree starts at the north-centre pin, with at most eight sinks a
buffer. The SRAM's input hold time is about 0.85 ns at the slow corner and
0.34 ns at the fast one, against about 0.3 ns of clock-to-output in a slice
register, so each SRAM clock is brought about 0.9 ns ahead of its slice
registers. This also widens the read path, which starts with the SRAM's
5.3 ns clock-to-output.

Clock gates (``rcor_clock_gate``, around ``sg13g2_slgcp_1``) cover every
register group with an enable, as the table shows. In releases 1.0 to 1.2 the
sequencer, the crossing, the reset synchronizers, the register port's
handshake, the bank gates' enable registers and the SRAMs are clocked without
a gate. Release 1.3 adds the gates of the second table, so that of the
sequencer and the crossing only their control registers, the write requests'
stages 9 and 10 and the lane control stay on the ungated tree; its design note
(Cavite-RCOR 150 MHz grade at lower power) gives the savings.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``g_lane[i].u_gate_lane``
     - lane ``i``
     - a pair of the lane at any of edges 3 to 9 (3 to 10 in the 150 MHz
       grade)
   * - ``g_bank[j].u_gate`` in ``u_crossbar_west`` and ``u_crossbar_east``
     - slice ``j`` of the side: the read and write capture, addresses, write
       data, routes and read data of one bank
     - a register of the slice, set a cycle ahead
   * - ``u_gate_formatter``
     - the formatter
     - a pair start, and the load until it completes or is dropped
   * - ``u_gate_peak``
     - the peak tracker
     - the peak search, from its start to its result
   * - ``u_gate_result``
     - the result register and the counters
     - a result load, a result waiting for ``res_ready``, a CLEAR, or a
       saturation or framing event
   * - ``u_gate_centre``, ``u_gate_tiles`` and ``u_gate_read_data`` in
       ``u_regs``
     - CENTRE, TILES and the register port's read data
     - a write of that register, or read data to be taken

.. list-table:: Clock gates added in release 1.3
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``g_sum_slot[s].u_gate`` in each lane, under the lane's gate
     - slot ``s`` of the four that carry the butterfly sum from edge 5 to the
       output select (32 registers)
     - the lane's 2-bit slot pointer names ``s``
   * - ``g_write_slot[s].u_gate`` in ``u_sequencer``
     - slot ``s`` of the eight that hold the write requests' stages 1 to 8
       (valid, tile, bank and word of four requests, 48 registers)
     - the 3-bit write slot pointer names ``s``
   * - ``u_gate_count`` in ``u_sequencer``
     - the pair count
     - a START command or a pair start
   * - ``u_gate_centre`` in ``u_sequencer``
     - the loaded, pending and held centres
     - a pair start, a LOAD_CENTRE command or a peak result
   * - ``u_gate_window`` in ``u_sequencer``
     - the window read data
     - the window read's data arriving (edge 4 of the read)
   * - ``u_gate_capture``, ``u_gate_holding`` and ``u_gate_response`` in
       ``u_cdc``
     - the core side's request capture, RESULT_HI's holding register and the
       response
     - a new request (from the request synchronizer), a read of RESULT_LO,
       and a read's answer

Each bank gate is placed among its slice's registers, between the bank's
pin edge and the engine (in run X2, 40 to 230 um from the slice row), late
in the clock tree, so its enable is registered a cycle ahead. The enable register is clocked by
clk_core and sits in the slice, so the long request path from the peak
tracker and the sequencer ends at a register and not at the gate. The
register is set for the next cycle when the bank is flagged for the next
cycle's requests, when a request names the bank in this cycle, or when a read
of the slice has not yet reached its read data register. The sequencer forms
the flags, by tile and bank, as follows.

.. list-table::
   :header-rows: 1

   * - Request
     - Flagged for the next cycle
   * - pass reads
     - the bank of each of the step's addresses, while the sequencer reads
   * - bank window read
     - the bank of the window address, as the read is issued
   * - pass writes
     - the bank of each write request as it reaches edge 8 (edge 9 in the
       150 MHz grade)
   * - peak tracker reads
     - all four banks of tile M, while the tracker is busy or its read flag
       is set
   * - stream beats
     - all four banks of a tile, while its stream is ready

A stream beat is taken from ``meas_valid`` or ``ref_valid`` in the cycle
itself, so the stream's registered ready stands in for it. A flag may be set
in cycles that need no clock, but never missing: an assertion in each slice
fails the testbench in any cycle in which a request or a read in flight finds
the enable low.

Four scan chains are balanced within 10%, with a lockup latch
(``sg13g2_dllrq_1``) wherever a chain changes clock, and no chain ends on a
synchronizer's first stage.

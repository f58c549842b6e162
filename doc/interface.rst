Cavite-RCOR interface
=====================

Cavite-RCOR takes a measurement tile and a reference tile on two 32-bit
valid/ready streams from the segmentation block to the north, and gives one
64-bit result word for each tile pair on a valid/ready stream to the host DMA
block to the south. You control it through a four-phase register port on the
west edge, in its own clock domain. The arithmetic behind the result is given
in the design plan (Cavite-RCOR design plan, all sections).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 133 MHz (150 MHz in release 1.2)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``meas_valid``, ``meas_ready``
     - in, out
     - 1, 1
     - clk_core
     - north
     - measurement stream handshake
   * - ``meas_first``
     - in
     - 1
     - clk_core
     - north
     - marks beat 0 of a measurement tile
   * - ``meas_data``
     - in
     - 32
     - clk_core
     - north
     - measurement sample
   * - ``ref_valid``, ``ref_ready``, ``ref_first``, ``ref_data``
     - in, out, in, in
     - 1, 1, 1, 32
     - clk_core
     - north
     - reference stream, same rules
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - clk_core
     - south
     - result stream handshake
   * - ``res_data``
     - out
     - 64
     - clk_core
     - south
     - result word
   * - ``clk_cfg``
     - in
     - 1
     -
     - west
     - register clock, 50 MHz, asynchronous to clk_core. clk_core's period
       must be less than three clk_cfg periods (60 ns at 50 MHz), so that a
       command acts before its acknowledge. The rated clk_core period leaves
       52 ns (53 ns in the 150 MHz grade).
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - west
     - register reset, active low
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1, 1
     - clk_cfg
     - west
     - request, and write (1) or read (0)
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 12, 32
     - clk_cfg
     - west
     - word address and write data
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - clk_cfg
     - west
     - acknowledge and read data
   * - ``scan_enable``, ``scan_mode``
     - in
     - 1, 1
     -
     - west
     - scan shift enable and test mode, 0 in use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     -
     - west
     - scan chains, one bit each; ``scan_out`` is 0 until scan insertion

Every clocked input is sampled on the rising edge of its clock, and every
output is a register output. The north budget (3.0 ns outside the block)
applies to both directions of both input streams, the south budget (3.4 ns)
to both directions of the result stream, and the west budget (11 ns) to the
register port in and out.

Input streams
-------------

A beat is taken on a rising clk_core edge at which ``valid`` and ``ready`` are
both high. ``data`` and ``first`` belong to that beat. A source must hold
``valid``, ``first`` and ``data`` until the beat is taken.

A tile is 1,024 beats in segment-major order: beat ``n`` is segment ``n / 64``
and bin ``n % 64``. Beat 0 has ``first`` set, and beats 1 to 1,023 have it
clear.

The core accepts a tile pair while it is *armed* (see the control register).
For each pair it raises both ready outputs, and each stream's ready falls on
the edge that takes that stream's beat 1,023. Both stay low until the pair
has been transformed and the peak tracker has read the surface, and then rise
together for the next pair if the core is still armed. They rise on the
clk_core edge 19 cycles before the one on which ``res_valid`` rises with the
finished pair's result word, and never earlier. This holds whatever
``res_ready`` does, because the peak search waits for an empty result
register. The two streams are independent within a pair: either may run ahead
of the other.

Framing
^^^^^^^

A *framing event* is a beat taken with ``first`` clear when its stream has
not started a tile in this pair, or a beat taken with ``first`` set after its
stream has started one. On a framing event:

* the frame counter steps by one for each stream that had one in that cycle,
  and the framing flag in the status register is set;
* the pair being loaded is abandoned, with every beat taken so far and in that
  cycle on either stream, and the core is disarmed;
* both ready outputs fall on the edge that takes the beat, so no further beat
  is taken.

A STATUS or FRAME_COUNT read shows the framing flag and the count from the
same edge on which ARMED and LOADING clear. In releases 1.0 to 1.3 both
follow one edge later, so a read that the core samples on the edge right
after the beat's can show the core disarmed with FRAMING clear and the old
count.

No result is given for an abandoned pair. Because no port carries a tile
identity, the block cannot pair tiles again by itself once a source has
slipped. Before each start command you must therefore bring both sources to
beat 0 of the same tile pair, which also holds after a core reset.

Result stream
-------------

``res_valid`` rises on the edge that loads a result word into the result
register, and ``res_data`` holds that word. The word is sent on the first
rising edge at which ``res_ready`` is high, and ``res_valid`` falls on that
same edge unless, which cannot happen in this design, a new word is loaded in
its place. ``res_ready`` drives the result register's hold directly, so a word
is sent exactly once, whether ``res_ready`` is held high or toggles. A finished
pair waits in the engine while the result register is full, so no word is
overwritten. The result word's fields are given in the design plan (Result
word).

Register port
-------------

The port uses a four-phase handshake on clk_cfg:

1. You raise ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
   stable, and hold them until ``cfg_ack`` is high.
2. The block raises ``cfg_ack`` when the access is complete. For a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. You lower ``cfg_req``.
4. The block lowers ``cfg_ack`` on the first edge at which it samples
   ``cfg_req`` low. It takes no new request before that.

A local access (see the map) raises ``cfg_ack`` on the edge after the one
that first samples ``cfg_req`` high. An access that needs the core makes
a round trip through the crossing and takes about 6 clk_cfg cycles; a bank
window read can also wait for the end of a pass (below). The fastest legal
rate is a new ``cfg_req`` on the edge after ``cfg_ack`` falls. Outside an
acknowledged read, ``cfg_rdata`` holds its last value (0 after reset).

While clk_cfg is in reset, ``cfg_ack`` is low and no request is taken. A
request held high through the release is taken once the reset has ended.
While only the core is in reset, local accesses complete as usual, and an
access that needs the core waits without an acknowledge until the core is out
of reset and is then carried out from the start. An access that was in flight
when the core reset came is repeated in the same way, unless its answer has
arrived by the first clk_cfg edge after ``rst_core_n`` falls (the second, if
the fall is in that edge's setup window): that edge acknowledges it with its
read data from before the reset.

Register map
^^^^^^^^^^^^

Addresses are word addresses. Fields not named read as 0 and ignore writes.
Writes to read-only registers and to unmapped addresses are acknowledged and
ignored, and reads of unmapped addresses give 0. Only reads of STATUS,
RESULT_LO to FRAME_COUNT and WINDOW, and writes of CTRL, need the core.
Every other access is local.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Side
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - W (reads 0)
     - core for writes
     - 0
     - commands, below
   * - 0x001
     - STATUS
     - R
     - core
     - 0
     - state and sticky flags, below
   * - 0x002
     - CENTRE
     - RW
     - local
     - 0
     - [9:0] peak centre for the load-centre command, as a sample address
       (segment in 9:6, bin in 5:0)
   * - 0x003
     - TILES
     - RW
     - local
     - 0
     - [15:0] tile pairs to run after a start command; 0 runs until stopped
   * - 0x004
     - RESULT_LO
     - R
     - core
     - 0
     - [31:0] of the last result word
   * - 0x005
     - RESULT_HI
     - R
     - core
     - 0
     - [63:32] of the last result word, as held by the last RESULT_LO read
   * - 0x006
     - EXPONENTS
     - R
     - core
     - 0
     - [4:0] ``eM``, [12:8] ``eR``, [20:16] ``eI`` of the last result's pair
   * - 0x007
     - SAT_COUNT
     - R
     - core
     - 0
     - [15:0] saturations since reset or clear, held at 0xFFFF
   * - 0x008
     - FRAME_COUNT
     - R
     - core
     - 0
     - [15:0] framing events since reset or clear, held at 0xFFFF
   * - 0x800 to 0xFFF
     - WINDOW
     - R
     - core
     - none
     - the sample at address ``cfg_addr[9:0]`` of tile M (``cfg_addr[10]``
       = 0) or tile R (1)

The *last result word* is the word most recently loaded into the result
register, whether or not it has been sent yet. Reading RESULT_LO copies bits
63:32 of that word into a holding register, which RESULT_HI returns, so the
two halves always belong to one result even if a new one lands between the
reads. RESULT_HI read before any RESULT_LO read gives 0.

CTRL commands
^^^^^^^^^^^^^

A write to CTRL sends one command to the core with the contents of CENTRE and
TILES as they are at that moment. Its acknowledge means that the core has
applied it. The bits may be combined, and are applied in one clk_core cycle.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Effect
   * - 0
     - START
     - arms the core and loads the pair count from TILES; ignored if STOP is
       also set
   * - 1
     - STOP
     - disarms the core
   * - 2
     - LOAD_CENTRE
     - sets CENTRE as the peak centre of the next pair that starts loading
   * - 3
     - CLEAR
     - clears SAT_COUNT, FRAME_COUNT, the pair count in STATUS and the
       sticky flags, which in releases 1.1 and 1.2 then count the events
       of the command's own core cycle (see Where requests meet)

The core starts a pair only while armed, when it is idle or has finished
reading the previous pair's surface. On an idle core the ready outputs rise on
the edge after the one on which the START acts. Starting a pair with a nonzero pair count
steps the count down, and the core disarms itself when the count reaches 0,
so TILES = N runs N pairs. A START while armed reloads the count and leaves
the pair in progress alone. STOP ends the run after the pair that is loading
or in process, and abandons a load that has taken no beat on either stream,
counting a beat taken on the edge on which the command is applied. A
LOAD_CENTRE is held until the next pair starts loading, and that pair's
search window is centred on CENTRE in place of the previous peak. If that
pair is abandoned, the centre is dropped.

A command is applied in the core cycle that ends on the clk_core edge on
which it acts. For the counters, a framing event falls in the cycle that ends
on the edge that takes its beat, a result load in the cycle that ends on the
edge on which ``res_valid`` rises, and a saturation in the cycle that ends on
the edge on which the clamped part is written back to its bank (Cavite-RCOR
design plan, Cycle budget).

STATUS
^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - ARMED
     - the core will start another pair
   * - 1
     - LOADING
     - a pair is loading (ready outputs may be high)
   * - 2
     - RUNNING
     - passes or the peak search are in process, or a finished pair waits for
       the result register
   * - 3
     - RESULT_VALID
     - ``res_valid`` is high
   * - 4
     - FRAMING
     - sticky: a framing event since reset or clear
   * - 5
     - SATURATED
     - sticky: a saturation since reset or clear
   * - 31:16
     - PAIRS
     - result words loaded since reset or clear, modulo 2^16

Register values are sampled by the core when it serves the request, a few
clk_core cycles after ``cfg_req`` is sampled.

Bank window
^^^^^^^^^^^

A window read is served when the engine is idle or loading, or while a
finished pair waits for the result register, since only then is port A of the
banks free. A read that arrives during the passes or the peak search waits for
them to end, at most about 8,500 clk_core cycles from its arrival whatever
``res_ready`` does. Releases 1.0 to 1.3 serve it only when the engine is idle
or loading, so there a read that meets a waiting pair also waits for
``res_ready`` to take the result ahead of it. During a load
the word read is whatever the bank holds in that cycle. After a pair, tile M
holds the correlation surface in natural order and tile R the reference
spectrum in bit-reversed order, until the next pair starts loading. To read a
surface, run with TILES = 1, wait for ARMED and LOADING to clear, and read.

Where requests meet
^^^^^^^^^^^^^^^^^^^

* A window read and a formatter write to the same bank in one cycle do not
  conflict, since reads use port A and writes port B. If both name the same
  word, the word read is not defined, because the SRAM has no collision
  handling. The write always takes effect. The engine itself never reads and
  writes one word in the same cycle.
* START and STOP in one write: STOP wins.
* A framing event and a STOP or START in one cycle: the pair is abandoned and
  the core is disarmed.
* A command applied in the cycle that ends on the edge on which a pair starts
  acts before the start: a STOP keeps the pair from starting, a START's count
  includes it (with TILES = 1 it is the last), and a LOAD_CENTRE centres it.
* A new result and a RESULT_LO read in one core cycle: the read returns the
  word before the new one, with its own high half held.
* A CLEAR and counted events in one core cycle, in releases 1.1 and 1.2: the counters
  restart from that cycle's events. SAT_COUNT holds the cycle's saturations,
  FRAME_COUNT its framing events and PAIRS in STATUS its result load (0 or
  1), and SATURATED and FRAMING are set if the cycle had such an event and
  clear if not. Events of the cycles before are cleared, and those after are
  counted as usual.
* The same in release 1.0, the netlist released as 1.0: the CLEAR takes
  precedence, so the counters, PAIRS and both flags read 0 afterwards and the
  events of that cycle are lost.
* A result being loaded and the last pair of a TILES run: the core disarms on
  the edge that starts that last pair, so ARMED is already clear while it
  runs.
* Between the two streams, and between the streams and the register port, the
  order is free.

Reset behaviour at the ports is given in the design plan (Clocks and resets).

Release 1.1 ECO
===============

Release 1.1 changes what a CLEAR does in a core cycle that also has a
saturation, a framing event or a result load. From 1.1, SAT_COUNT restarts
from that cycle's saturations, FRAME_COUNT from its framing events and
STATUS.PAIRS from its result load, and SATURATED and FRAMING are set when the
cycle has such an event (Cavite-RCOR interface, Where requests meet). Release
1.0 is frozen: ``rtl/`` and the flow's stages stay as they are, and
``make signoff`` still rebuilds 1.0's database and signs it off with
``signoff/rcor.toml``. The change is made as a functional ECO on 1.0's routed
database and is signed off with ``signoff/rcor_eco1.toml``.

Sources
-------

This folder holds the change as patches, which ``make eco-sources``
(``scripts/eco/sources.py``) applies to copies in ``build/eco/src``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - the counters of ``rcor_result`` restart from the clear's own cycle, and
       the sequencer no longer masks the framing events of that cycle, so its
       registered clear ``clear_q`` goes
   * - ``model.patch``
     - the model applies a CLEAR before it counts the cycle's events, keeps
       1.0's rule under ``Core(release="1.0")``, and writes the ``clear``
       vector set with its table of saturations by product step
   * - ``bench.patch``, ``bench_runs.txt``
     - the bench run ``+test=clear`` (tb/README.rst, Release 1.1 bench) and the
       patched bench's reading of the vector sets beside its own folder
   * - ``generate.sh``
     - writes the ``clear`` set with the patched generator
   * - ``registers.txt``, ``renamed.txt``
     - the register inputs whose logic the patch changes, and the registers
       that resynthesis renames
   * - ``faults/frozen_counters.patch``
     - 1.0's counters put back under the 1.1 bench, which the sign-off
       command's fault check runs to show that ``+test=clear`` fails on them

The design description of 1.1 is ``build/eco/src/design.json``, written from
``design.json`` with its paths moved into the copy and the run added.

Physical ECO
------------

``make eco-flow`` runs these steps, each restarted by the content of its
inputs like the flow's stages.

1. Synthesis of the patched RTL with the frozen settings
   (``build/eco/orfs``). This netlist is ``files.synth`` of the 1.1
   configuration.
2. ``scripts/eco/cone_patch.py`` walks back from each input listed in
   ``registers.txt`` through the new netlist's logic to registers, ports and
   macros, and writes the cells of those fan-in cones and their connections
   as Tcl data (``build/eco/cones.tcl``). Registers keep their names, so the
   cones are joined to the database's nets by register and port names. It
   counted 125 cells to copy and one register to remove before the first
   physical run, and the targets in ``signoff/rcor_eco1.toml`` were set from
   that count.
3. ``flow/eco1/patch.tcl`` loads 1.0's ``final.odb``, takes out the fill,
   creates the copied cells, moves the changed register inputs and the result
   unit's clock-gate enable onto them, removes ``clear_q`` and joins its scan
   chain across it, and sweeps every cell left driving nothing. It places
   each new cell at the centre of the cells it connects to and legalizes the
   new cells with every frozen cell locked, then stops if any frozen cell
   moved. Nets whose pins changed lose their wires and are routed again,
   globally and in detail, incrementally.
4. ``flow/finish.tcl`` fills and extracts that database (``build/eco/patch``).
5. ``flow/eco1/repair.tcl`` reads the extracted wires ahead of the SDC, as
   the final report does, and repairs hold to 25 ps. Removing a register
   moves the mean clock arrival, and with it the register that the port
   budgets refer to, so the input path from ``meas_data[0]`` read 1.2 ps less
   hold slack than in 1.0 with the same wires. The margin gives that path and
   the few others near release 1.0's worst hold a buffer each. The new cells
   are legalized around locked ones and routed incrementally.
6. ``flow/finish.tcl`` and ``flow/final_report.tcl``, unchanged, fill,
   extract and time the result, and the GDS and layout picture follow as in
   the flow. ``scripts/eco/scan_chains.py`` writes the chain list without the
   removed register.

``make eco-handoff`` makes 1.1's hand-off views from ``build/eco`` with the
scripts of 1.0's views, and ``make eco-handoff-commit`` copies the small ones
into ``handoff/1.1``.

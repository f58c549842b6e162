Release 1.5 survivor proof runs
===============================

Runs of the proofs that release 1.5's survivors 15 and 110 are invisible at
the ports (``tests/formal/repair``, Release 1.5 survivor proofs). The verdict
lines of each run are in ``runs/formal/repair_1.5.txt``, copied from the
runner's log.

Runs G01 and G02 are of commit 04d618c, one after the other through their make
targets in the working tree, on the release 1.5 RTL in
``build/lp_repair/src/rtl``, which the sign-off's mutant check of run Q3 also
read (``make lp-repair-sources`` found it up to date and did not lay it out
again). The tree had uncommitted edits of
``tests/formal/README.rst``, ``tests/formal/mutate.py`` and run records, none
of which the runner reads. Runs G03 and G04 repeat them in a clean clone of
commit 162dbe9.

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - Folder
     - Proofs
     - Verdict
     - Time
   * - G01
     - ``make mutant-proofs-lp-repair-survivors``
     - ``build/formal-repair``
     - 14
     - PASS, every proof
     - 276 s (longest ``crossbar_write``, 189 s)
   * - G02
     - ``make mutant-proofs-lp-repair-survivors-fail``
     - ``build/formal-repair-fault``
     - 13
     - the runner fails as it must, with 6 counterexamples: ``stage2_latch``
       (step 15), ``stage2_gates`` (step 22), ``cfg_alive_any_ratio`` (step 18),
       ``lane_enable_step_valid`` and ``lane_enable_step_input`` (step 1) and
       ``lane_enable_outputs`` (step 15, from reset); the other 7 lane checks
       pass. The target passed.
     - 41 s
   * - G03
     - ``make mutant-proofs-lp-repair-survivors``
     - ``build/formal-repair`` of a clean clone of 162dbe9
     - 14
     - PASS, every proof
     - 250 s with the layout of the sources (runner 248 s, longest
       ``crossbar_write``, 180 s)
   * - G04
     - ``make mutant-proofs-lp-repair-survivors-fail``
     - ``build/formal-repair-fault`` of the same clone
     - 13
     - as G02, with the same 6 counterexamples (``stage2_gates`` at step 16,
       ``cfg_alive_any_ratio`` at step 20); the target passed
     - 40 s

In G03 the clone had no build folder, so ``make lp-repair-sources`` laid out
release 1.5's sources from the committed patches first. Its RTL is equal to
that of ``build/lp_repair/src/rtl`` in the working tree (``diff -r``).

From G01::

    formal-repair: cfg_alive_latch            PASS, 74 s
    formal-repair: cfg_alive_gates            PASS, 80 s
    formal-repair: cfg_alive_held             PASS, 83 s
    formal-repair: crossbar_write             PASS, 189 s
    PASS formal-repair: 14 proofs of release 1.5's survivors 15 and 110

Mutant 110 needs the clock ratio. Without it (``cfg_alive_any_ratio``), the
counterexample releases ``rst_cfg_n`` on a clk_core edge and puts four clk_cfg
edges before the next clk_core edge, so the register side's request toggle has
flipped when clk_core first samples it, and the mutant's core side, which
leaves its cleared state one edge earlier, takes the request one edge ahead of
the original's. With the ratio of the interface (clk_core's period under three
clk_cfg periods) no such trace exists, for either reading of the mutant.

Development runs, in ``build/formal-repair/proto`` and not kept:

* Lane 1's miter with the four outputs compared and no lemmas, by k-induction
  at depth 14 with Z3: the base case passed and the induction step was stopped
  after 25 minutes. With the lemmas of eight groups, at depth 3 with Z3 it was
  stopped after 10 minutes, and at depth 2 with Yices after 7 minutes. Checked
  one group at a time with the others as hypotheses, Yices stayed open on the
  nibble products (stopped after 100 s and 150 s), while Z3 with ``--noincr``
  proved them in 3 s. The lane proof is now the base case and one step check
  for each group, each 2 to 3 s with Z3.
* The first lane setup stopped at ``select -assert-none t:$dlatch`` with both
  outer gates left: the slot gates' latch input ``clk ? x : enable`` kept
  lane 1's gated clock in the logic. ``opt_expr -mux_undef`` on those inputs
  and a second ``formalff -declockgate`` removed both.
* The first fault run wrote the ``stage2`` form over mutant 110 in one folder,
  so ``cfg_alive_any_ratio`` ran on the wrong form; each form now has its own
  folder. The next one stopped three proofs with ``No such command: gates``
  (exit 16), from a line prefix that named two tasks, which SymbiYosys does
  not read; the setup now names a task group.

Not checked: lane 1's miter with the latch model of the gates
(``tests/formal/lp`` leaves that model undecided on one lane).

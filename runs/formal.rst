Mutant proof runs
=================

Runs of the mutant equivalence proofs (``tests/formal``, Mutant equivalence
proofs) for each release. Each verdict file under ``runs/formal/`` holds the
runner's verdict lines of that run, copied from its log.

Runs F01 to F05 are of commit 3efb98e in a clean clone with an empty build
folder and an empty HOME, each through its make target, F01 to F03 side by
side and F04 and F05 after them, with two proofs at a time each. The release
sources that ``make eco-sources`` and ``make f150-sources`` laid out there
are the same files as those of release run S12 (compared with ``diff -r``).

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - Release and RTL
     - Proofs
     - Verdict
     - Time
     - Lines
   * - F01
     - ``make mutant-proofs``
     - 1.0, ``rtl/``
     - 18
     - PASS, every proof
     - 385 s (longest ``peak_m107``, 205 s)
     - ``runs/formal/release_1.0.txt``
   * - F02
     - ``make mutant-proofs-eco1``
     - 1.1, ``build/eco/src/rtl``
     - 18
     - PASS, every proof
     - 378 s (longest ``peak_m107``, 205 s)
     - ``runs/formal/release_1.1.txt``
   * - F03
     - ``make mutant-proofs-f150``
     - 1.2, ``build/f150/src/rtl``
     - 16
     - PASS, every proof
     - 334 s (longest ``crossbar_write``, 156 s)
     - ``runs/formal/release_1.2.txt``
   * - F04
     - ``make mutant-proofs-fail``
     - 1.0, the visible fault mutant
     - 1
     - FAIL as it must: counterexample at step 8
     - 174 s
     - ``runs/formal/release_1.0_fault.txt``
   * - F05
     - ``make mutant-proofs-f150-fail``
     - 1.2 with release 1.1's lane stages and drain
     - 16
     - FAIL as it must: ``lane_pair``, ``lane_zero``, ``lane_unit`` (step 6)
       and ``lane_valid`` (step 26) with counterexamples, ``seq_m3``
       undecided (its induction step failed); the other 11 passed
     - 311 s
     - ``runs/formal/release_1.2_wrong_structure.txt``

Earlier runs of the same day, in development folders, and not kept:

* The runner as it stood at commit 9197919, on release 1.1's RTL: 16 of 18
  proofs passed, and ``seq_m30`` and ``seq_m3`` stopped at elaboration,
  because both sequencer miters compared ``clear_q``, which release 1.1
  removed. Until then the statement that the same proofs cover release 1.1's
  survivors rested on release 1.0's RTL for the sequencer.
* The same runner on release 1.2's RTL stopped before any proof, because
  change 23 no longer matches the grade's peak capture.
* The first run with the structure macros on release 1.2's RTL: 14 of 16
  passed, and ``peak_m106`` and ``peak_m109`` failed in the induction step
  on the grade tracker's own check (no capture while a window group's second
  half is fed), which is not inductive alone. The peak miters now leave the
  tracker's own checks to ``peak_reads``, which proves them from reset; the
  next run passed 16 of 16.

Releases 1.4 and 1.5
--------------------

Runs F12 and F13 are of commit 0ac6412 in a clean clone with an empty build
folder and an empty HOME, one target after the other, beside one layout flow;
each target laid out its release's sources itself. Runs F06 to F11 are of
commit b6a5d40 in the development folder, with the
release sources that ``make repair-sources`` and ``make lp-repair-sources``
had laid out there (the make targets found them up to date), one target
after the other and two proofs at a time. The machine ran other long jobs
beside them (load average about 16 on 15 cores), so their times are longer
than those of F01 to F05 for the same proofs.

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - Release and RTL
     - Proofs
     - Verdict
     - Time
     - Lines
   * - F06
     - ``make mutant-proofs-repair``
     - 1.4, ``build/repair/src/rtl``
     - 18
     - PASS, every proof
     - 514 s (longest ``cdc_m99``, 254 s)
     - ``runs/formal/release_1.4.txt``
   * - F07
     - ``make mutant-proofs-lp-repair``
     - 1.5, ``build/lp_repair/src/rtl``
     - 14
     - PASS, every proof
     - 332 s (longest ``crossbar_write``, 190 s)
     - ``runs/formal/release_1.5.txt``
   * - F08
     - ``make mutant-proofs-repair-fail``
     - 1.4, the visible fault mutant
     - 1
     - FAIL as it must: counterexample at step 8
     - 232 s
     - ``runs/formal/release_1.4_fault.txt``
   * - F09
     - ``make mutant-proofs-repair-alive-fail``
     - 1.4 with release 1.1's macros (no ``ALIVE_Q``)
     - 18
     - FAIL as it must: ``reset_m97`` with a counterexample at step 5
       (``cfg_alive_q``); the other 17 passed
     - 574 s
     - ``runs/formal/release_1.4_without_alive.txt``
   * - F10
     - ``make mutant-proofs-lp-repair-fail``
     - 1.5 with release 1.4's lane stages and drain and no ``ALIVE_Q``
     - 14
     - FAIL as it must: ``lane_pair``, ``lane_zero``, ``lane_unit`` (step 6),
       ``lane_valid`` (step 26) and ``reset_m97`` (step 5, ``cfg_alive_q``)
       with counterexamples, ``seq_m3`` undecided (its induction step
       failed); the other 8 passed
     - 301 s
     - ``runs/formal/release_1.5_wrong_structure.txt``
   * - F11
     - ``make mutant-proofs-eco1``
     - 1.1, ``build/eco/src/rtl``, after the changes for releases 1.4 and
       1.5
     - 18
     - PASS, every proof, as in F02
     - 514 s (longest ``peak_m107``, 256 s)
     - ``runs/formal/release_1.1_rerun.txt``
   * - F12
     - ``make mutant-proofs-repair``
     - 1.4, laid out by the target in a clean clone of commit 0ac6412
     - 18
     - PASS, every proof, as in F06
     - 543 s (longest ``peak_m107``, 281 s)
     - ``runs/formal/release_1.4_clean.txt``
   * - F13
     - ``make mutant-proofs-lp-repair``
     - 1.5, laid out by the target in the same clone
     - 14
     - PASS, every proof, as in F07
     - 358 s (longest ``crossbar_write``, 185 s)
     - ``runs/formal/release_1.5_clean.txt``

The proofs of release 1.4 passed on the repaired crossing as they stood,
except ``reset_m97``. The first run of release 1.4 (development folder,
before the ``ALIVE_Q`` setup) failed it with a counterexample at step 5,
the mutant's first clk_core edge out of reset: the mutant's ``cfg_alive_q``
rose there, two edges before the original's. F09 repeats that failure
through its make target. ``reset_m97`` now leaves ``cfg_alive_q`` out and
checks the five handshake registers that it clears over one more edge (its
log: ``reset_checks: 175 flip-flops (629 bits) on core_rst_n, 5 of them
checked longer, 1 bits left out``). A development check with the request
synchronizer's first stage also checked over that edge failed at step 9,
so the longer window reaches the original's first edge out of reset.

The first run of release 1.5 (development folder) passed 12 of 13 proofs
and failed ``reset_m97`` at step 5 on the sequencer's ``write_slot_q``,
which counts on every edge out of reset. With it left out, no other
register failed. ``seq_slots`` was added for the pointer. Its first form
(k-induction at depth 10, Z3 restarted for every check) had its base case
from free states at step 6 after 12 minutes and was stopped at 15 minutes.
At depth 1 with incremental Z3, that form and the present one (which
compares write data wherever the write or the lane pair is valid, in place
of a lemma that every lane pair has a valid write) both had their induction
step still open after 3 to 5 minutes and were stopped, as was ABC's ``pdr``
on the first form after 3 minutes. The present form at
depth 2 with Z3 restarted for every check passes in about 30 s. With the
write tile, bank and word compared on every cycle instead of while valid,
the same setup ends with a counterexample at step 1, where the two copies'
stage 10 came from slots with different contents (a development check,
not a make target).

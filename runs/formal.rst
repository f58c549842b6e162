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

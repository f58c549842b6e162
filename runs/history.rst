Run history
===========

Statements of run history taken out of the README; each run's own record is named in Runs (``runs/runs.rst``).

Builds that repeat
------------------

At 8 threads, three clean builds (S08, S09, S10) gave the same routed
database of release 1.0 byte for byte (Closure runs, S08 and S09, and S10).
S11 rebuilt it byte for byte again (Release 1.1 ECO runs), and S12 rebuilt
both S11 databases, release 1.0's and the release 1.1 ECO's, byte for byte
(Runs of the 150 MHz grade, A8's sign-off and the release run S12).

S13 rebuilt the three databases of S12 byte for byte, and release 1.3's
byte for byte as its development run C3 had built it stage by stage (Runs of
release 1.3, S13).

Beside runs R5 and Q3 of releases 1.4 and 1.5 the databases of releases 1.0, 1.2 and 1.3 were built
again in an empty build folder, for the frozen tables of the new releases and for release 1.3's
power with the banks' enables as one net, and each came out byte for byte as S13's (Runs of
releases 1.4 and 1.5).

S14, a clean ``make signoff`` of commit 5a18685, rebuilt releases 1.0 to 1.3 byte for byte again,
and release 1.4 as its development run R5; it was stopped during release 1.5's flow, and the
release bars passed over its database of release 1.4 (V14) and over Q3's of release 1.5 (V15)
(Runs of releases 1.4 and 1.5, S14, V14 and V15).

S11 is not one uninterrupted clean build of one commit: it continued in the
same clone across two repair-stage fixes (Release 1.1 ECO runs). S12 and S13
are.

Mutant proofs
-------------

``make mutant-proofs``, ``make mutant-proofs-eco1`` and
``make mutant-proofs-f150`` (``tests/formal``) prove each surviving mutant
invisible at the ports block by block on each release's own RTL, on Z3 or
ABC pdr: 18, 18 and 16 proofs passed in runs F01 to F03 of commit 3efb98e,
and the grade's proofs fail with release 1.1's lane stages (F05) (Mutant
proof runs). Before that commit the sequencer miters did not elaborate on
release 1.1's RTL and the runner stopped on the grade's, so those releases'
survivors had no proof on their own RTL.

Trial A9
--------

A trial (run A9, not committed) with the peak tracker's power sum in
carry-save form read +0.234 ns of setup slack after its first post-route
repair round, against release 1.2's +0.109 ns, but was not finished (Runs of
the 150 MHz grade, A9).

Second whole sign-off run (S02)
===============================

S02 is ``signoff run signoff/rcor.toml --record`` on the same layout as S01
(``build/flow-final``: the routed database and GDS of S01), with the
constraints of commit 66a76fc, which answer S01's constraint items: the scan
ports are timed in func mode (chains 0 and 1 against clk_core, chains 2 and 3,
which begin on clk_cfg flops, against clk_cfg), and the lockup latches'
outputs are bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold`` instead of a false path.

Result
------

Its verdict was SIGNOFF FAIL, on constrained, exceptions and record alone,
and each of those only because a pending row had nothing left to cover: the
scan port delays, the lockup latches' bound and the unmatched exceptions of
S01 all passed, and the run wrote the record. Those four rows and the record
row were then removed from ``signoff/pending``; a run with the pending list as
committed has not been made. Everything that passed in S01 passed again. slack, electrical
and clocks stay open with S01's figures, since the layout is the same:
setup -1.109 ns and hold -0.012 ns at the slow corner, 75 slews and 4
capacitances over, one clock pin at 241 ps at the typical corner, and the
scan inputs without port buffers. ``runs/signoff.csv`` holds 14 figures of
this run. DRC took 33 minutes of the run's 38.

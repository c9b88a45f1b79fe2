Run 010: whole sign-off with the eleven-run testbench
=====================================================

After the saturation case and run were added, ``make signoff`` was run again
on commit 9209d56 (same frozen RTL and layout as run 005, eleven bench runs).
It rebuilt nothing and ended as run 005 did::

    PASS  bench        15 of 15 items passed, 63 s
    PASS  gatesim      22 of 22 items passed, 241 s
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 350 s
    PASS  drc          3 of 3 items passed, 1183 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS reindeer_det: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: 0 steps failed

Coverage is 100% of lines (658 of 658) and 99.6% of branches (266 of 267, the
``test_mode`` side of ``reset_sync`` left), and the mutant check catches 29 of
30 and 16 of 20. Every figure of run 005 is unchanged (setup +1.063 ns, hold
+0.052 ns, 82.7 mW). The project's own checks passed after the sign-off.

Run 026: release sign-off of release 1.2
========================================

The release sign-off ran from a fresh clone of commit 22f5179, with an empty build folder and an empty HOME, as
``make signoff SIGNOFF_ARGS=--release``. It rebuilt everything from synthesis,
signed off both configurations and ran the project's own checks, in about
25 minutes::

    PASS  faults       18 of 18 items passed, 100 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS reindeer_det: 32 passed; not applicable: frozen, levels
    PASS  faults       18 of 18 items passed, 87 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS reindeer_det_150: 32 passed; not applicable: frozen, levels
    mbist-netlist clean: pass on build/pnr/final.v in 1.0 s
    mbist-netlist faults: pass on build/pnr/final.v in 1.0 s
    view_sums: pass, 3 files
    unit-counters: pass in 0.1 s (checked 199377 cycles: ...)
    signoff: 0 steps failed

Nothing was pending. Every recorded figure of run 025 was met again under
both configurations, and the rebuilt views, GDS and SPEF equal the committed
copies and sums. The release bars leave out the kit's extra DRC rules, which
passed in run 025. CI (``.ci/run``) passed on the same commit, with 11 of 11
steps.

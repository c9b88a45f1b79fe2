Run 023: release sign-off of release 1.1
========================================

The release sign-off ran from a fresh clone of commit cb30026, with an empty build folder and an empty HOME, as
``make signoff SIGNOFF_ARGS=--release``. It rebuilt everything from synthesis
and took 609 s, the project's own checks included::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  slack        36 of 36 items passed, 71 s
    PASS  bench        16 of 16 items passed, 217 s
    PASS  gatesim      24 of 24 items passed, 274 s
    PASS  lvs          11 of 11 items passed, 353 s
    PASS  drc          3 of 3 items passed, 382 s
    PASS  faults       17 of 17 items passed, 69 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS reindeer_det: 32 passed; not applicable: frozen, levels
    mbist-netlist clean: pass on build/pnr/final.v in 0.9 s
    mbist-netlist faults: pass on build/pnr/final.v in 0.8 s
    view_sums: pass, 3 files
    signoff: 0 steps failed

Nothing was pending. Every recorded figure of run 022 was met again within the
record check's 2%, and the rebuilt views, GDS and SPEF equal the committed
copies and sums. The release bars leave out the kit's extra DRC rules, which
passed in run 022. CI (``.ci/run``) passed on the same commit in 265 s.

Run 019: release sign-off from a clean checkout
===============================================

Release 1.0 was signed off on commit 1518363, cloned into a folder of its own
beside the project with an empty build folder and an empty ``HOME``. One
command rebuilt everything and judged it with the release bars::

    make signoff SIGNOFF_ARGS=--release

It took 701 s on the 15 cores, while one DRC of another trial was running on
four of them: 62 s from synthesis to the routed GDS, 31 s for the hand-off
views, 8 min 43 s for the sign-off and 84 s for the project's own checks. The routed DEF equals the one of run 018 byte for byte,
and the GDS and SPEF sums equal views/SHA256SUMS.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        36 of 36 items passed, 75 s
    PASS  bench        16 of 16 items passed, 104 s
    PASS  gatesim      24 of 24 items passed, 260 s
    PASS  mutants      2 of 2 items passed, 333 s
    PASS  rtl          7 of 7 items passed, 336 s
    PASS  lvs          11 of 11 items passed, 422 s
    PASS  drc          3 of 3 items passed, 434 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       12 of 12 items passed, 89 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS reindeer_det: 32 passed; not applicable: frozen, levels
    view_sums: pass, 3 files
    cases-check: pass, 63 files in 10 cases equal the model's at TAPS 8: ...
    signoff: 0 steps failed

Every figure lies within 2% of runs/signoff.csv as recorded by run 018. The
faults check planted all twelve faults, the two netlist faults of the
test-mode and four-state benches included, and each turned its passing check
into a failing one. The pending list is empty.

At a release the sign-off leaves out the kit's extra DRC rules above 10,000
cells. They ran in the whole sign-off of run 018, which passed them. The
sign-off does not run the density rules (run 015).

Run 019: release sign-off from a clean checkout
===============================================

Release 1.0 was signed off on commit 9e8188c, cloned into a folder of its own
beside the project with an empty build folder and an empty ``HOME``. One
command rebuilt everything and judged it with the release bars::

    make signoff SIGNOFF_ARGS=--release

It took 664 s on the 15 cores: 58 s from synthesis to the routed GDS, 31 s for
the hand-off views, 8 min 35 s for the sign-off and 59 s for the project's own
checks. The routed DEF equals the one of run 018 byte for byte, and the GDS
and SPEF sums equal views/SHA256SUMS.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        36 of 36 items passed, 78 s
    PASS  bench        16 of 16 items passed, 106 s
    PASS  gatesim      24 of 24 items passed, 250 s
    PASS  rtl          7 of 7 items passed, 328 s
    PASS  mutants      2 of 2 items passed, 325 s
    PASS  drc          3 of 3 items passed, 434 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 425 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       17 of 17 items passed, 81 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS reindeer_det: 32 passed; not applicable: frozen, levels
    scan-sim: pass on build/pnr/final.v in 0.4 s
    test-mode netlist: pass in 29.0 s (checked 5518 reset pins (820 pixel, 679 fabric) and 7 SRAM macros)
    view_sums: pass, 3 files
    signoff: 0 steps failed

Every figure lies within 2% of runs/signoff.csv as recorded by run 018. The
faults check planted all seventeen faults, those of the release only
included, and each turned its passing check into a failing one. The pending
list is empty.

Two earlier release runs of the same layout passed in the same way: on
commit 1518363, before the fault entries of the view checks and the ECO stage
were added, with twelve faults (701 s, with another trial's DRC running on
four cores), and on commit 78d1d31 with all seventeen (525 s). The commits
after 78d1d31 add the denser fill trial and documents, and change no file
that the layout or the views are built from.

At a release the sign-off leaves out the kit's extra DRC rules above 10,000
cells. They ran in the whole sign-off of run 018, which passed them. The
sign-off does not run the density rules (run 015).

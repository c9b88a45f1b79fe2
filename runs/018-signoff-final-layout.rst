Run 018: whole sign-off of the final layout
===========================================

The final layout adds the spare cells of run 012 to placement and the ECO
stage of run 011 after detailed routing, on the frozen RTL and outline. The
ECO stage found every class above its target and handed the routed database
on unchanged::

    setup        ns           1.1148       0.0000       0       1.1148       0.0000       0
    hold         ns           0.0394       0.0000       0       0.0394       0.0000       0
    no class is below its target, so nothing was changed and 10_eco.odb is a copy of 9_route.odb

The whole sign-off ran with ``--record`` on commit 707c8b0, with the views of
that commit committed, in 28 minutes with 12 jobs while other work shared the
machine. It passed every check and wrote the moved figures to
runs/signoff.csv::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
            note: the design has 30638 of the 62000 cells planned
    PASS  slack        36 of 36 items passed, 95 s
    PASS  bench        16 of 16 items passed, 282 s
    PASS  ir           2 of 2 items passed, 491 s
    PASS  rtl          7 of 7 items passed, 537 s
            note: not a full proof: 85 of 18756 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 554 s
            note: survivor 25 (all) ... survivor 91 (control) ... survivor 93 (control)
    PASS  lvs          11 of 11 items passed, 602 s
    PASS  drc          3 of 3 items passed, 1549 s
    PASS  faults       10 of 10 items passed, 32 s
            note: 2 faults are planted only at a release
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS reindeer_det: 31 passed; not applicable: frozen, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 018
   * - Setup slack, worst of both modes and all corners (ns)
     - +1.063
     - +1.115
   * - Hold slack, fast corner (ns)
     - +0.052
     - +0.040
   * - Port registers from the mean clock arrival, pix_clk, slow (ps)
     - 81
     - 103
   * - Cell area (um2)
     - 663,473
     - 673,269
   * - Wire length (um)
     - 2,085,553
     - 2,098,207
   * - Power, workload (mW)
     - 82.7
     - 82.9
   * - Static IR drop, fed along every strap
     - 0.0755%
     - 0.08% (0.96 mV)
   * - Coverage, lines and branches
     - 100%, 99.6%
     - 100%, 99.6%
   * - Mutants caught, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 18 of 20
   * - Bench runs
     - 11
     - 12

The spare cells account for 7,757 um2 of the 9,796 um2 of added cell area.
The hold slack fell by 12 ps with the new placement and stays above the ECO
stage's target of 0.035 ns. After the sign-off the project's own checks
passed on the same layout: floorplan and scan check, clock report, scan
shift on all eight chains, four-state runs of the RTL and the netlist, the
test-mode runs, the view checks and the cases check.

The faults check planted ten of its twelve faults. The two that simulate a
changed netlist are planted only at a release (run 019). The sign-off does
not run the kit's density rules, so the block's missing fill stays with the
chip (run 015).

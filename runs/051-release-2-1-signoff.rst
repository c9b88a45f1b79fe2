Run 051: release sign-off of release 2.1
========================================

Commit 1b34f83 was cloned afresh, with an empty build folder and an empty
HOME, and ``make signoff SIGNOFF_ARGS=--release`` ran in it. The flow rebuilt
the layout from synthesis, and its final DEF and GDS are byte for byte those
of runs 049 and 050 (SHA-256 269184c3... and 9919f66d...). The views rebuilt
equal the committed ones, and every configuration passed with the release
bars::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  drc          3 of 3 items passed, 516 s
   PASS  faults       31 of 31 items passed, 628 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS reindeer_det: 32 passed; not applicable: frozen, levels
   PASS  drc          3 of 3 items passed, 577 s
   PASS  faults       31 of 31 items passed, 640 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS reindeer_det_150: 32 passed; not applicable: frozen, levels
   PASS  drc          3 of 3 items passed, 512 s
   PASS  faults       31 of 31 items passed, 594 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS reindeer_det_160: 32 passed; not applicable: frozen, levels
   signoff: 0 steps failed

The record check compared 20 figures at each grade with runs/signoff.csv,
which run 050 wrote, so the figures of the README are this run's too. All
21 own steps passed: the clock report, the floorplan, pin and drop-in checks
(190 pins and 332 shapes equal release 2.0's abstract), scan shift,
four-state, test mode, the memory test on the routed netlist at 6.25 ns, the
view checks, the cases, the unit and block benches, density, the memory-test
power of the three grades (33.07, 41.23 and 43.96 mW), the counted SRAM power
against the goals (65.62, 81.83 and 87.24 mW against 68.0, 85.0 and
90.6 mW), the place report and the random starts (88 runs in 149 s). The run
took 5,036 s (83.9 minutes), with the three configurations one after
another. The release bars run the kit's main DRC rules only.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 18 of 18 steps
on commit 935f158 in 777 s. The commits after it up to 1b34f83 change
documents and the record only.

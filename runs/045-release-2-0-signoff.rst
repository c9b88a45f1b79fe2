Run 045: first whole sign-off of release 2.0 at both grades
===========================================================

The layout of the frozen RTL (run 043) on the floorplan of run 044, built by
the flow from synthesis through the fill, the three repair rounds and the GDS
at commit d9fecf3, was signed off under ``signoff/reindeer_det.toml`` and
``signoff/reindeer_det_150.toml``. The two configurations ran side by side,
each on seven cores with its own output folder (build/signoff/full and
build/signoff/full-150), and the own steps of ``make signoff`` ran on a core
of their own beside them. Neither run used ``--record``, so runs/signoff.csv
still holds release 1.5's figures. Both runs and the steps took 38 minutes
in all, the kit's extra DRC rules included::

   PASS  drc          3 of 3 items passed, 1722 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR faults       25 of 26 items passed, 562 s
   FAIL  record       13 of 20 items passed, 0 s
   SIGNOFF FAIL reindeer_det (not signed off): 29 passed; failed: rebuilt, faults, record; not applicable: frozen, levels
   PASS  drc          3 of 3 items passed, 1635 s
   FAIL  goals        8 of 9 items passed, 0 s
   ERROR faults       25 of 26 items passed, 584 s
   FAIL  record       12 of 20 items passed, 0 s
   SIGNOFF FAIL reindeer_det_150 (not signed off): 28 passed; failed: rebuilt, goals, faults, record; not applicable: frozen, levels

Failures by class
-----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Grade
     - Cause
   * - rebuilt, 8 of 8 items
     - both
     - views/ holds release 1.5's hand-off views; release 2.0's follow its
       closure
   * - faults, ``gds_byte_flipped``
     - both
     - its clean run (``make view-sums``) compares the built views' sums
       with release 1.5's committed ones and fails without the fault
   * - record, 7 and 8 of 20 items
     - both
     - runs/signoff.csv holds release 1.5: die and core area, power, memory
       test length and end, wire length, excepted endpoints, and at 150 MHz
       the setup slack
   * - goals, ``die_area_um2``
     - 150 MHz
     - the locked 150 MHz limits hold release 1.5's die area (2,577,420 um2
       at least), while release 2.0's outline follows the 54% rule (2,232,714
       um2) under the 120 MHz limits' bound of 2,400,000 um2

Each is now a row of tb/pending. Both configurations ran again on the same
layout at commit 70e9778, side by side on five cores each (build/signoff/open
and open-150, about 40 minutes), and every row matched its failure::

   SIGNOFF OPEN reindeer_det (not signed off): 29 passed; open: rebuilt, faults, record; not applicable: frozen, levels
   SIGNOFF OPEN reindeer_det_150 (not signed off): 28 passed; open: rebuilt, goals, faults, record; not applicable: frozen, levels

with DRC again 0 markers (1,874 and 1,897 s). The 150 MHz bench ran on a grade design file that still named
the earlier fault request (``lb:alias:1``, ``cs:column_coupling:2``), which
``make grade-design`` then brought in line; both requests pass the testbench
(run 043). The own steps: 15 of 17 passed; ``view-checks`` failed at its
view-sums step for the same cause as rebuilt, and ``mbist-power`` failed
because its configurations named the bench's mbist run without its new cycle
bound. It was corrected and rerun at commit eaff78b, and passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 150 MHz
     - Release 1.5 (run 041)
   * - Setup slack, worst of both modes and all corners
     - +1.347 ns (``pix_sof`` input)
     - +0.409 ns (predictor E0 to E1)
     - +1.227, +0.203 ns
   * - Hold slack, fast corner
     - +0.092 ns (predictor E3 to E4)
     - +0.092 ns
     - +0.053 ns
   * - Without the fill (``make fill-cost``), setup and hold
     - +1.453, +0.087 ns
     - +0.454, +0.087 ns
     - +1.271, +0.029 and +0.239 ns
   * - Output setup, recovery, removal, slow corner
     - +2.230, +2.865, +0.349 ns
     - +1.364, +1.249, +0.349 ns
     -
   * - Scan shift setup, hold
     - +7.130, +0.092 ns
     - the same
     -
   * - Power, workload, sign-off's reading (goal)
     - 60.52 mW (68.0)
     - 75.46 mW (85.0)
     - 74.00, 92.31 mW
   * - Power, router's reading
     - 54.07 mW
     - 67.42 mW
     - 67.48, 84.19 mW
   * - Static drop, fed over every strap
     - 0.082% (0.98 mV)
     - 0.102% (1.22 mV)
     - 0.163%, 0.204%
   * - Static drop, chip's feed plan, VDD and VSS
     - 1.73, 1.48 mV
     - 2.16, 1.85 mV
     - 2.61/2.39, 3.27/2.99 mV
   * - Memory test, 9,313 cycles: power, feed-plan drop
     - 32.90 mW; 1.49, 1.40 mV
     - 41.02 mW; 1.87, 1.75 mV
     - 17.65, 21.98 mW over 28,843 cycles
   * - Register mean, SRAM leads (clock report)
     - 1.767 ns; 0.670 (CF2) to 0.783 ns (CF0)
     - the same layout
     - 2.161 ns; 1.080 to 1.349 ns
   * - DRC with the extra rules, LVS
     - 0 markers (1,722 s), clean
     - 0 markers (1,635 s), clean
     - 0, clean
   * - Cells
     - 31,233 in synthesis, 30,752 logic, 38,396 placed, 6,212
       registers; cell area 705,671 um2, utilization 56.75%
     - the same layout
     - 30,320 logic, 38,318 placed; 694,306 um2
   * - Die
     - 1,823.04 x 1,224.72 um, 2,232,714 um2
     - the same layout
     - 2,577,420.5 um2

The fill costs 0.105 ns of setup at 120 MHz and 0.045 ns at 150 MHz, and the
hold slack is 6 ps better with it. The memory test draws about twice the
power of release 1.5's, because every line memory now makes a 64-bit access
in each cycle, but for a third of the time: about 2.6 uJ a test at 120 MHz
against 4.2 uJ.

Power by group, mW, in the sign-off's reading (``make power-split``) and the
router's (``make power-router``):

.. list-table::
   :header-rows: 1

   * - Group
     - 120 MHz, 1.5
     - 120 MHz, 2.0
     - 2.0, router
     - 150 MHz, 1.5
     - 150 MHz, 2.0
     - 2.0, router
   * - SRAM macros
     - 37.960
     - 24.432
     - 24.432
     - 47.389
     - 30.498
     - 30.498
   * - Flops
     - 20.735
     - 20.819
     - 14.449
     - 25.851
     - 25.956
     - 18.020
   * - Clock buffers and inverters
     - 7.446
     - 6.956
     - 6.956
     - 9.263
     - 8.635
     - 8.635
   * - Clock gates
     - 0.295
     - 0.293
     - 0.287
     - 0.360
     - 0.358
     - 0.350
   * - Other logic and buffers
     - 7.565
     - 8.019
     - 7.942
     - 9.443
     - 10.010
     - 9.913
   * - Total
     - 74.001
     - 60.520
     - 54.066
     - 92.306
     - 75.457
     - 67.416

The SRAMs draw 13.53 and 16.89 mW less, a third more than the plan's
estimate of 10.0 and 12.5 mW from the Liberty's access energies. The
difference was not analysed. The release 1.5 router reading by group was not
kept, so only its totals are given.

Density, kit's deck on the final GDS (``make density``, 227 s): Activ 37.82%
(worst 800 um window 36.32%), GatPoly 21.90%, Metal1 40.08% (37.75%), Metal2
36.55% (29.77%), Metal3 36.75% (28.52%), Metal4 38.49% (28.54%), Metal5
37.92% (27.90%), TopMetal1 35.02%, TopMetal2 0%, the chip's. Every layer and
window is within its rule.

Other checks passed in both runs: lock, design, size, structure, antenna,
grid, crossings, equiv, parasitics, electrical, corners, slack, placement,
rtl, lvs, routing, bench (16 of 16), clocks, constrained, exceptions, sdc,
macros, power, ir, coverage (99.56% of lines, 99.15% of branches), gatesim
(24 of 24) and mutants (27 of 30, control 20 of 20). The own steps passed:
clock report, floorplan and scan check, pin check, scan shift, four-state,
test mode, memory test on the routed netlist at 6.667 ns, cases check, the
unit benches and the even-line block bench, density and, on its rerun, the
memory test's power and drop.

``make fill-frame`` on the final GDS (generator 541 s, main deck 904 s): the
chip's fill keeps off the block's layers and covers 47.66% of TopMetal2 over
it, and no DRC marker lies outside the SRAM macros.

Not run
-------

The release bars (``--release``) were not applied, and the kit's fill rules
on the x/22 stream were not run on this layout. The hand-off views were built for the view checks but
not committed.

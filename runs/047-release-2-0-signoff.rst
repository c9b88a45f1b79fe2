Run 047: release sign-off of release 2.0
========================================

Commit feded92 was cloned afresh into /work/rel20, with an empty build
folder and an empty HOME, ``PDK_ROOT=/opt/pdk`` and ``FLOW_HOME`` at the
installed flow, and ``make signoff SIGNOFF_ARGS=--release`` ran on ten cores.
It rebuilt everything from synthesis, wrote the views, ran the whole
sign-off of both configurations with the release bars, one after the other,
and then the project's own steps::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  faults       31 of 31 items passed, 626 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS reindeer_det: 32 passed; not applicable: frozen, levels
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  faults       31 of 31 items passed, 675 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS reindeer_det_150: 32 passed; not applicable: frozen, levels
   signoff: 0 steps failed

The run took 4,249 s (70.8 minutes): synthesis to the views 3.5 minutes,
the 120 MHz sign-off 23.4 minutes, the 150 MHz one 23.9 minutes and the
twenty own steps 21.3 minutes, of which the memory test's power at both
grades took most. The final DEF and GDS have the sums of runs 045 and 046
(a76c532c... and 8306283e...), and the built SHA-256 sums of the GDS and SPEF
files equal the committed ones. The release bars run the kit's main DRC
rules (691 and 711 s); the extra rules ran in runs 045 and 046 on the same
GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 150 MHz
   * - Setup slack, worst of both modes and all corners
     - +1.347 ns
     - +0.409 ns
   * - Hold slack, fast corner
     - +0.092 ns
     - +0.092 ns
   * - Power, workload, sign-off's reading; with the SRAM clock counted
     - 60.52 mW; 65.33 mW
     - 75.46 mW; 81.46 mW
   * - Memory test, cycles and power
     - 9,313; 32.90 mW
     - 9,313; 41.02 mW
   * - Bench, coverage, gate-level runs
     - 16 of 16, 3 of 3, 24 of 24
     - 16 of 16, 3 of 3, 24 of 24
   * - Mutants
     - 27 of 30, control 20 of 20 (survivors 16, 17 and 28)
     - the same draw

Every figure equals the README's and run 046's. The own steps passed: clock
report, floorplan and scan check, pin check, scan shift, four-state and
test-mode runs, the memory test on the routed netlist, the view checks, the
cases check, the unit benches, the even-line bench, the density report, the
memory test's power and drop, the SRAM power check (65.33 and 81.46 mW
against 68 and 85 mW), the placement report of each grade and the random
starts (88 runs in 224 s, every netlist run passing).

The lock passed under both configurations. Release 2.0 is commit feded92.

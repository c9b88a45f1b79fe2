Run 041: whole sign-off of release 1.5 at both grades
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran at commit e884417 on the gated
layout in build/pnr (views from the sources of commit af6ea0f). It rebuilt
nothing, ran the whole sign-off of each configuration, the kit's extra DRC
rules included, and then the project's own checks::

   PASS  drc          3 of 3 items passed, 1268 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       20 of 20 items passed, 516 s
   SIGNOFF PASS reindeer_det: 31 passed; not applicable: frozen, levels, record
   PASS  drc          3 of 3 items passed, 1283 s
   PASS  faults       20 of 20 items passed, 523 s
   SIGNOFF PASS reindeer_det_150: 31 passed; not applicable: frozen, levels, record
   signoff: 0 steps failed

The goals check now holds the power goals, 77.0 mW at 120 MHz and 95.0 mW at
150 MHz. The whole run took about 80 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 150 MHz
     - Release 1.4 (run 035)
   * - Setup slack
     - +1.227 ns
     - +0.203 ns
     - +1.383, +0.120 ns
   * - Hold slack, fast corner
     - +0.053 ns
     - +0.053 ns
     - +0.082 ns
   * - Same layout without its fill (``make fill-cost``), setup and hold
     - +1.271, +0.029 ns
     - +0.239, +0.029 ns
     - +1.446, +0.116 and +0.058 ns
   * - Power, workload
     - 74.00 mW
     - 92.31 mW
     - 85.24, 105.70 mW
   * - Static drop, fed over every strap
     - 0.163% (1.96 mV)
     - 0.204% (2.45 mV)
     - 0.080%, 0.099%
   * - Static drop, feed plan (``make ir-feed``), VDD and VSS
     - 2.61, 2.39 mV
     - 3.27, 2.99 mV
     - 1.36, 1.61 mV; 1.70, 2.00 mV
   * - Memory test power; drop with the feed plan
     - 17.65 mW; 2.42, 2.25 mV
     - 21.98 mW; 3.02, 2.81 mV
     - not measured; 31.06 mW, 1.74, 1.31 mV
   * - Coverage, lines and branches
     - 99.6%, 99.2%
     - the same
     - 99.4%, 99.0%
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - the same
     - 29 of 30, 18 of 20
   * - Logic cells of the synthesis netlist
     - 30,320 (30,748 with buffers)
     - the same layout
     - 33,250
   * - Placed cells, cell area
     - 38,318, 694,306 um2
     - the same layout
     - 41,883, 729,050 um2
   * - Clock skew, clock slew at the typical corner
     - 0.168 ns, 90.6 ps
     - the same layout
     - n/a

The project's own steps all passed: the clock report (register mean
2.161 ns against 1.940 ns, 2P leads 1.080 to 1.349 ns), the floorplan and
scan check, the pin check, scan shift, four-state and test-mode
simulations, the memory test on the routed netlist, the view checks, the
cases check, the three unit benches, the density report (every metal's
worst window at least 29.12%, Activ 38.45% and 36.01%) and the memory test's
power at both grades. ``make fill-frame`` on the same GDS (generator 597 s,
main deck 991 s) found no chip fill inside the outline but on TopMetal2
(47.65%) and no marker outside the SRAMs.

The static drop doubled although the power fell. Its worst node is at the
``pix_clk`` port on the west edge (11, 265 um), where the two root delay
cells and the feeds of CS and RL0 stand west of the first TopMetal1 strap,
so their current reaches the grid over Metal1 rails alone. It stays under a
third of the block's 10.8 mV share. Moving those cells east of the first
strap was not tried.

Not covered: the kit's extra rules on the test frame, and the fill on the
filler datatype in the signed-off GDS (run 039).

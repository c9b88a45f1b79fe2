Run 055: whole sign-off of the mended RTL's layout
==================================================

The layout of run 053 was judged again at commit dad38c7, which connects the
line tag's wrap flag in the memory schedule bench and the flag proofs'
harnesses and names the netlist view among the view-sum fault's needs (run
054). The three configurations ran side by side without ``--record``, so
the record check compared the figures with those that run 054 wrote, and the
project's own steps ran after them::

   PASS  drc          3 of 3 items passed, 2115 s   (120 MHz)
   PASS  faults       28 of 28 items passed, 606 s
         note: 5 faults are planted only at a release
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS reindeer_det: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS reindeer_det_150: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS reindeer_det_160: 32 passed; not applicable: frozen, levels

The configurations took 2,783 s side by side, and the run with the 23 own
steps 4,547 s. Every own step passed: the clock report, floorplan, pin and
drop-in checks, scan shift, four-state and test-mode simulations of the RTL
and the routed netlist, the memory test on the routed netlist, the view
checks, the model's cases, the unit and block benches (the tall frame in
2.6 s, the aborts in 0.4 s), the density deck, the memory-test power of the
three grades, the SRAM power check, the placement reports of the three grades
and the 88 random-start runs (317 s).

Figures
-------

Every figure equals run 054's.

.. list-table::
   :header-rows: 1

   * - Slow corner, with the fill
     - 120 MHz
     - 150 MHz
     - 160 MHz
   * - Setup, register to register
     - +1.289 ns
     - +0.552 ns
     - +0.147 ns
   * - Output setup (``scan_out[6]``)
     - +2.738 ns
     - +1.872 ns
     - +1.655 ns
   * - Recovery (CF0's collar from the reset synchronizer)
     - +2.907 ns
     - +1.291 ns
     - +0.886 ns
   * - Hold, fast corner, func and scan shift
     - +0.058, +0.058 ns
     - the same
     - the same
   * - Removal, fast corner
     - +0.105 ns
     - the same
     - the same
   * - Scan shift setup
     - +7.244 ns
     - the same
     - the same
   * - Workload power, sign-off (router)
     - 60.53 (54.02) mW
     - 75.47 (67.37) mW
     - 80.47 (71.83) mW
   * - Workload power, SRAM clock counted
     - 65.33 mW
     - 81.47 mW
     - 86.87 mW
   * - Memory test power
     - 32.94 mW
     - 41.08 mW
     - 43.80 mW
   * - Static drop, sign-off
     - 0.113%
     - 0.141%
     - 0.151%

With the chip's feed plan (``make ir-feed`` on this run's power) the
workload drops 1.75 and 1.53 mV at 120 MHz, 2.19 and 1.92 mV at 150 MHz and
2.33 and 2.04 mV at 160 MHz on VDD and VSS (release 2.1: 2.25 and 1.47, 2.82
and 1.84, 3.00 and 1.96 mV). The memory test drops more than on release 2.1,
1.44 and 1.67 mV at 120 MHz up to 1.92 and 2.23 mV at 160 MHz, beside the
clock buffer at 1,408 x 219 um (release 2.1: 1.16 and 1.28 up to 1.55 and
1.71 mV). Every figure is under the block's share of 10.8 mV. The cause of
the move was not analysed.

Synthesis gave 31,270 cells, 30,803 of them logic, and the layout places
38,983 cells in 709,619 um2 (56.93%). DRC with the kit's extra rules found 0
markers at each grade, and LVS was clean. Coverage is 99.35% of lines and
98.89% of branches, and the mutant check caught 27 of 30 and 20 of 20 of
the control draw. The survivors are mutant 15 (the wrap flag's frame-start
condition, inverted), 17 (a register file gate's clock inverted) and 29 (the
Booth term stuck at 0).

The density deck (``make density``) gives every layer within its rule, the
worst window at 27.64% on Metal5. The clock report gives a register mean of
1.809 ns and SRAM clocks 0.677 to 0.803 ns ahead of it.

Run 035: whole sign-off of release 1.4 at both grades
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran at commit a2bd492 on the filled
layout in build/pnr (views from the sources of commit 30d4527). It rebuilt
nothing, ran the whole sign-off of each configuration, the kit's extra DRC
rules included, and then the project's own checks::

   PASS  drc          3 of 3 items passed, 1252 s
   PASS  faults       17 of 17 items passed, 490 s
   SIGNOFF PASS reindeer_det: 31 passed; not applicable: frozen, levels, record
   PASS  drc          3 of 3 items passed, 1208 s
   PASS  faults       17 of 17 items passed, 532 s
   SIGNOFF PASS reindeer_det_150: 31 passed; not applicable: frozen, levels, record
   signoff: 0 steps failed

Both DRC runs ran 862 KLayout rules, the main and the extra rules, on the GDS
with the metal fill as drawn metal, the Activ fill and the no-fill markers:
no marker. An earlier run on the same layout failed the faults check of the
120 MHz grade, because the floorplan check took the fill's net for a supply
without pins. The check now tells fill from supply (commit a2bd492), and this
run replaced that one.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 150 MHz
     - Release 1.3 (run 029)
   * - Setup slack
     - +1.383 ns
     - +0.120 ns
     - +1.408, +0.115 ns
   * - Hold slack, fast corner
     - +0.082 ns
     - +0.082 ns
     - +0.082 ns
   * - Power, workload
     - 85.24 mW
     - 105.70 mW
     - 84.78, 105.06 mW
   * - Static drop, fed over every strap
     - 0.080% (0.96 mV)
     - 0.099% (1.19 mV)
     - 0.101%, 0.127%
   * - Static drop, feed plan (``make ir-feed``), VDD and VSS
     - 1.36, 1.61 mV
     - 1.70, 2.00 mV
     - 2.10, 1.53 mV; 2.62, 1.91 mV
   * - Coverage, lines and branches
     - 99.4%, 99.0%
     - the same
     - 99.4%, 99.0%
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - the same
     - the same
   * - Logic cells of the synthesis netlist
     - 33,250 (34,153 with buffers)
     - the same
     - the same
   * - Placed cells, cell area
     - 41,883, 729,050 um2
     - the same
     - 729,267 um2

The survivors of the mutant draw are 29, 91 and 93, as in release 1.3. The
rtl check rests 107 of 20,471 compare points on random cycles.

The project's own steps all passed on the same layout: clock report (2P
leads 0.987 to 1.016 ns, predictor loop total +6.384 ns at 150 MHz),
floorplan and scan check (eight chains of 733 to 956 flops, every collar flop
on a chain, the fill's net with no pins and nothing on TopMetal2), the pin
check (188 signal pins as in release 1.3), scan shift, four-state and
test-mode simulations, the netlist memory test at 6.667 ns, the view checks,
the cases check, both unit benches, the density report of run 032 and the
memory test's power::

   pin_list: pass, 188 signal pins as in flow/pins.txt
   check_sdc: scan_shift slow pass, 5 group slacks, largest difference 0.0145 ns (largest allowed 0.0150, ...)
   check_lef: pass, 188 pins as in the Liberty, 190 pins as in the DEF, Metal1 to TopMetal1 covered
   density_report: every layer of the block within its rule

Memory test power
-----------------

``make mbist-power`` (signoff/reindeer_det_mbist.toml, ``--only power,ir``)
gave 31.06 mW over the 28,843 cycles of the test at 150 MHz, 0.094% (1.13 mV)
fed over every strap, and 1.74 mV on VDD and 1.31 mV on VSS with the chip's
feed plan.

Cost of the fill
----------------

``make fill-cost`` timed the same layout with the fill's net taken out of
the DEF (238,025 shapes) by the sign-off's slack check at both grades:

::

    period        setup    no fill       cost       hold    no fill     change
    8.333        +1.383     +1.446      0.063     +0.082     +0.058     +0.023
    6.667        +0.120     +0.116     -0.004     +0.082     +0.058     +0.023

The fill costs 63 ps of setup at 120 MHz. At 150 MHz the repair rounds sized
the paths that the fill had made the tightest, and the layout without its
fill is 4 ps worse at a path that the rounds left alone. Hold gains 23 ps
with the fill at both grades.

The sign-off's own extraction of the two layouts (slow corner) adds 8.3% to
the 22,544 nets that run beside the fill (``scripts/fill_extraction.py``
on build/signoff-nofill and build/signoff/full).

Not run: the extra rules on the test frame of run 034, and a memory test at
120 MHz.

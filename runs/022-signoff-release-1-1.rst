Run 022: whole sign-off of the release 1.1 layout
=================================================

``make signoff SIGNOFF_ARGS=--record`` on commit 9976823 (sources of commit
7a3a89c, views rebuilt and committed) rebuilt the layout from synthesis, ran
the whole sign-off and then the project's own checks. It renewed
runs/signoff.csv.

::

   PASS  size         2 of 2 items passed, 6 s
   PASS  crossings    9 of 9 items passed, 57 s
   PASS  slack        36 of 36 items passed, 61 s
   PASS  bench        16 of 16 items passed, 244 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  gatesim      24 of 24 items passed, 297 s
   PASS  mutants      2 of 2 items passed, 402 s
   PASS  drc          3 of 3 items passed, 1097 s
   PASS  faults       12 of 12 items passed, 38 s
   SIGNOFF PASS reindeer_det: 31 passed; not applicable: frozen, levels, record
   signoff: 0 steps failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 018)
     - Release 1.1
   * - Setup slack, worst of both modes and all corners
     - +1.115 ns
     - +1.076 ns
   * - Hold slack, fast corner
     - +0.040 ns
     - +0.055 ns
   * - Port registers from the mean arrival, pix_clk
     - 103 ps
     - 100 ps
   * - Logic cells (size check)
     - 30,638
     - 32,237
   * - Cell area
     - 673,269 um2
     - 703,860 um2
   * - Power, workload
     - 82.9 mW
     - 82.3 mW
   * - Static drop over every strap
     - 0.08%
     - 0.08% (0.91 mV)
   * - Static drop, feed plan (``make ir-feed``)
     - 1.72 mV (run 014)
     - 1.55 mV VDD, 1.64 mV VSS
   * - Coverage, lines and branches
     - 100%, 99.6%
     - 99.8%, 99.7%
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - Pixels per cycle, adaptation, memory test cycles
     - 0.9606, 5, none
     - 0.9606, 5, 28,843

The coverage check leaves two lines and one branch of ``mbist_sequencer``
uncovered: a fall of ``mbist_start`` during the four-cycle lead-in before the
first element. Mutants 91 and 93 survive as in release 1.0.

The project's own checks on the same layout passed: the clock report (each
port's functional and BIST clock pins on one net for all eleven ports, every
BIST_EN pin timed with 5.41 to 5.86 ns of slack, finding M3), the floorplan and
scan check (the three pins on the south edge, every collar flop on a chain,
chains of 698 flops on ``pix_clk`` and 956 on ``hclk``), scan shift, the
four-state runs with a whole memory test (``mbist_done``, ``mbist_fail`` and
every BIST enable known from reset on), the test-mode runs, ``make
mbist-netlist`` (the clean test in 28,843 cycles and a test with a fault in
each memory naming all seven), the view checks (2,142 arcs a corner, worst
+8.7 ps, and 98 limit values) and the cases check.

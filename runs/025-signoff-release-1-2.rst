Run 025: whole sign-off of release 1.2 at both grades
=====================================================

The final layout of the sources of commit ca0186d was signed off twice, each
configuration with ``--record``: signoff/reindeer_det_150.toml in
build/signoff/full-150 and signoff/reindeer_det.toml in build/signoff/full.
The project's own checks of ``make signoff`` ran on the same layout.

::

   SIGNOFF PASS reindeer_det_150: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS reindeer_det: 31 passed; not applicable: frozen, levels, record

A first run of the 150 MHz configuration failed its power and drop checks
only, because its workload was named without the period that its bench runs
carry. The configuration now names ``test=workload,period_ns=6.667``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz (reindeer_det_150)
     - 120 MHz (reindeer_det)
   * - Setup slack, worst of both modes and all corners
     - +0.115 ns (``u_residual_lines.u_rl1.rd_data[19]``)
     - +1.408 ns
   * - Hold slack, fast corner
     - +0.082 ns
     - +0.082 ns
   * - Scan shift, setup and hold
     - +7.113 ns, +0.095 ns
     - +7.113 ns, +0.095 ns
   * - Power, workload, typical corner
     - 105.1 mW (clock 14.9, SRAM macros 47.4)
     - 84.8 mW
   * - Static drop, fed over every strap
     - 0.127% (1.52 mV)
     - 0.101% (1.22 mV)
   * - Static drop, chip's feed plan (``make ir-feed``)
     - 2.62 mV VDD, 1.91 mV VSS
     - 2.10 mV VDD, 1.53 mV VSS
   * - Logic cells, flops, cell area
     - 33,158, 6,089, 729,267 um2
     - the same layout
   * - Clock skew, port skew, clock slew
     - 0.230 ns, 0.100 ns, 55.6 ps
     - the same
   * - Coverage, lines and branches
     - 99.4%, 99.2%
     - 99.4%, 99.2%
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - Faults of the project's checks
     - 13 of 13 caught
     - 13 of 13 caught

The drop with the feed plan peaks near the clock root on the west edge
(x 11 um, y 302 um), where the SRAM clock feeds start, at 0.22% of 1.08 V
against the block's share of 1%.

The project's own checks on the same layout::

   clock-report pass, 2P leads 0.942 to 1.115 ns, loop total +7.347 ns
   floorplan-check pass, starting utilization 56.25%, chains 733 or 734 flops x 7 and 956
   scan-sim pass
   four-state pass
   test-mode pass
   mbist-netlist pass at 6.667 ns (clean test 28,843 cycles, one fault in each memory named)
   view-checks pass
   cases-check pass
   unit-counters pass, 199,377 cycles, two carries of each counter

The power during a memory test at 150 MHz, from ``make test-power`` (the
project's own script, typical corner), is 26.3 mW, of which the SRAM macros
take 14.0 mW, and the drop with the feed plan is 1.91 mV on VDD and 1.22 mV
on VSS. The script read 11% under the sign-off on the workload of release
1.1, and it was not run again on this layout's workload.

The sign-off's mutant draw left mutant 29 (``u_event_queue.event_carry``
stuck at 0) alive, because the testbench cannot reach 65,536 events;
``make unit-counters`` catches it. Mutants 91 and 93 survive as before.
Coverage misses the counters' upper-half steps for the same reason, and the
abort in the memory test's lead-in as before. The rtl check rests 106 of
20,471 compare points on 20,000 random cycles.

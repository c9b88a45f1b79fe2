Run 050: whole sign-off of release 2.1
======================================

The layout of run 049 (sources of commit 6fb7a84) was judged under the three
configurations side by side, with ``--record``, on five cores each, after
``make views``; the project's own steps ran beside them on one core. The
hand-off views built in this run were committed as commit 935f158 while the
run went on, after ``make view-checks`` had passed on them, so the rebuilt
check and the view-sum fault, which had started on release 2.0's committed
views, failed. Every other check passed at every grade::

   PASS  drc          3 of 3 items passed, 1776 s   (120 MHz)
   ERROR faults       25 of 26 items passed, 563 s
         error gds_byte_flipped: the command fails without the fault: ... view-sums ...
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL reindeer_det (not signed off): 29 passed; failed: rebuilt, faults
   SIGNOFF FAIL reindeer_det_150 (not signed off): 29 passed; failed: rebuilt, faults
   SIGNOFF FAIL reindeer_det_160 (not signed off): 29 passed; failed: rebuilt, faults

The release sign-off of the same layout with those views committed is run
051. The own steps passed except ``view-checks``, which failed at its sum
comparison for the same reason and passed on its own after the views were
copied (every SDC, Liberty and abstract comparison). The whole run took
4,196 s, of which the memory-test power of the three grades on one core
took 1,271 s.

Timing
------

.. list-table::
   :header-rows: 1

   * - Slow corner, func, with the fill
     - 120 MHz
     - 150 MHz
     - 160 MHz
   * - Setup (without the fill)
     - +1.412 (+1.460) ns
     - +0.557 (+0.626) ns
     - +0.152 (+0.222) ns
   * - Output setup
     - +2.228 ns
     - +1.362 ns
     - +1.145 ns
   * - Recovery
     - +2.659 ns
     - +1.043 ns
     - +0.638 ns
   * - Hold, fast corner (without the fill)
     - +0.083 ns func, +0.074 ns scan shift (+0.057)
     - the same
     - the same

The fill costs 47, 69 and 69 ps of setup (``make fill-cost``). At 160 MHz
``scripts/path_classes.py`` gives, with the fill and without it:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - With fill
     - Without
   * - ``u_predictor.active``
     - ``u_predictor.e1_sum``, ``e1_carry``
     - +0.152 ns
     - +0.222 ns
   * - ``u_predictor.e0_taps``
     - ``u_predictor.e1_carry``, ``e1_sum``
     - +0.203 ns
     - +0.246 ns
   * - ``u_noise_estimator.window_sums``
     - ``u_noise_estimator.energy``
     - +0.221 ns
     - +0.320 ns
   * - ``u_predictor.e4_step``
     - ``u_predictor.active``
     - +0.237 ns
     - +0.281 ns
   * - ``u_noise_estimator.n2_first_line``
     - ``u_noise_estimator.window_sums``
     - +0.254 ns
     - +0.312 ns

The worst hold endpoints are RL1's memory test inputs, ``A_BIST_BM[39]``
at +0.0835 ns and ``A_BIST_DIN[37]`` at +0.0878 ns in func, where RL1's
clock arrives 0.638 ns ahead of the register mean.

Clock tree, routing and repair
------------------------------

The clock report of the final layout gives a ``pix_clk`` register mean of
1.708 ns at the slow corner (release 2.0: 1.716 ns) and the SRAM clocks
0.638 (RL1) to 0.755 ns (CF0) ahead (0.676 to 0.736 ns). The final database
holds 314 hold buffers, 106 on SRAM inputs (332 and 128).

``make route-bands`` gave the detailed route's markers by pass: 295 (Metal2
242, of which spacing 85, non-sufficient metal 64 and shorts 93; Metal3 19,
Metal4 16, Metal5 18), 22, 8, 4, 4 and 0 (release 2.0: 267, 32, 13, 6, 5
and 0). After the second pass the CF east end held 1 (Metal5 short), the
RL1 and CS west end 2 (Metal3 spacing, Metal5 short) and the rest 19. Of the
two-pin nets, 21 detours reach the CF east end, 3 the RL1 and CS west end
and 30 the rest (release 2.0: 15, 4 and 31). The repair classes before and
after each stage are in run 049.

Power and drop
--------------

.. list-table::
   :header-rows: 1

   * - Workload, typical corner, mW
     - 120 MHz
     - 150 MHz
     - 160 MHz
   * - SRAM macros
     - 24.43
     - 30.50
     - 32.52
   * - Flops, sign-off (router)
     - 20.74 (14.37)
     - 25.85 (17.92)
     - 27.56 (19.10)
   * - Clock buffers
     - 7.17
     - 8.90
     - 9.47
   * - Clock gates
     - 0.30
     - 0.37
     - 0.39
   * - Other logic and buffers
     - 8.18
     - 10.21
     - 10.89
   * - Total, sign-off (goal)
     - 60.82 (68.0)
     - 75.83 (85.0)
     - 80.84 (90.6)
   * - Total, router's reading
     - 54.36
     - 67.78
     - 72.27
   * - Total, SRAM clock counted (``make sram-power-check``)
     - 65.62
     - 81.83
     - 87.24
   * - Memory test, sign-off
     - 33.07
     - 41.23
     - 43.96

The counted totals leave 2.38, 3.17 and 3.36 mW under the goals. Against
release 2.0 the closure added 0.30 mW at 120 MHz and 0.37 mW at 150 MHz by
the sign-off, 0.29 and 0.37 mW counted. The sign-off's static drop reads
0.108%, 0.135% and 0.144%. With the chip's feed plan (``make ir-feed``) the
workload drops 2.25 and 1.47 mV at 120 MHz, 2.82 and 1.84 mV at 150 MHz and
3.00 and 1.96 mV at 160 MHz on VDD and VSS, and the memory test 1.16 and
1.28, 1.45 and 1.60, and 1.55 and 1.71 mV, all under the block's share of
10.8 mV. The workload's worst VDD drop lies at the west end of the RL1 and
CS stack, and at equal power it is about 30% above release 2.0's. The cause
was not analysed.

Other checks
------------

Density (``make density``): Activ 37.85% (worst window 36.36%), GatPoly
21.84%, Metal1 40.11% (37.81%), Metal2 36.51% (29.69%), Metal3 36.50%
(28.10%), Metal4 38.44% (29.03%), Metal5 37.69% (27.78%), TopMetal1 35.19%,
every layer within its rule. DRC with the kit's extra rules: 0 markers at
each grade (1,776 to 2,287 s). LVS clean. Coverage 99.56% of lines and
99.15% of branches; mutants 27 of 30 and 20 of 20 of the control draw.
The memory test took 9,313 cycles at each grade and on the routed netlist at
6.25 ns found every planted fault. ``make random-start`` passed (285 s).
``make drop-in-check`` passed: the abstract has release 2.0's outline, class
and 190 pins with 332 port shapes. The fill checks outside ``make signoff``
(``fill-rules-drc``, ``activ-fill-drc``, ``fill-frame``,
``fill-markers-drc``, ``fill-extraction``) were not run on this layout.

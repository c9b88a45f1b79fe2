Run 048: release 2.0 read at 160 MHz, before any change
========================================================

Before the closure at 6.25 ns changed anything, the 150 MHz sign-off of the
release 2.0 layout was read for every path class near its bound, and the
release 2.0 netlist was placed with the 160 MHz constraints.

Path classes near the bound at 150 MHz
--------------------------------------

``scripts/path_classes.py`` groups the endpoint slacks of a sign-off's timing
table by start and end register, keeping for each endpoint its worst start,
and lists the classes whose worst slack lies below a margin. On the func
table of the 150 MHz sign-off at the slow corner (run 046; the release
sign-off of the same layout, run 047, gave the same table), six classes lie
within 0.5 ns of the bound. Recovery (+1.249 ns) and output setup (+1.364 ns)
are further off, and hold does not depend on the period.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst, ns
     - Fix it gets
   * - ``u_predictor.e0_taps``
     - ``u_predictor.e1_carry``, ``e1_sum``
     - 32
     - +0.409
     - the loop region, then the repair targets at 160 MHz
   * - ``u_predictor.active``
     - ``u_predictor.e1_sum``, ``e1_carry``
     - 36
     - +0.427
     - the loop region, then the repair targets at 160 MHz
   * - ``u_residual_lines.window``
     - ``u_matched_filter.f1_class_sum``
     - 90
     - +0.470
     - the repair targets at 160 MHz; outside the loop, so useful skew may
       take from ``f1_class_sum`` to ``f2_part0`` (+0.600 ns) if sizing
       leaves it short
   * - ``u_predictor.e4_nonzero``
     - ``u_predictor.retiring``
     - 47
     - +0.487
     - the loop region, then the repair targets at 160 MHz

The E0 to E1 classes lose the 0.417 ns of period and gain the 0.0125 ns of
uncertainty, so they land near +0.005 ns at 6.25 ns. The other two classes
keep about +0.07 ns. None leaves the predictor loop except the matched
filter's class sum.

The release 2.0 netlist at 160 MHz
----------------------------------

``flow/place_report.tcl`` times the placed design at the slow corner with
ideal clocks, scan flops, clock gates, 5% OCV and the grade's uncertainty in.
Read with ``constraints/func_160.sdc``, the release 2.0 placement (the one
of run 044) and the same netlist placed again with the 160 MHz constraints
(``build/pnr-160base``, the flow of commit 4c179fb) give:

.. list-table::
   :header-rows: 1

   * - Placement
     - ``pix_clk`` WNS
     - Failing endpoints
     - Worst SRAM read (no lead credit)
     - ``hclk`` WNS
   * - release 2.0's, read at 6.25 ns
     - -0.020 ns
     - 2
     - CF0 +0.155 ns
     - +7.363 ns
   * - placed at 6.25 ns
     - -0.061 ns
     - 1
     - CF0 +0.140 ns
     - +7.401 ns

The failing path of the second is ``u_predictor.e0_taps[47]`` to
``u_predictor.e1_sum[31]``, 5.755 ns of arrival against 5.694 ns required,
with an ``o21ai_1`` at 0.651 ns of slew driving 41 fF on the way. The tree
step's repair sizes such stages, so neither result calls for more than the
closure's first means. At 150 MHz the placement made at 6.25 ns reads
+0.344 ns, 0.040 ns below release 2.0's own placement (+0.384 ns).

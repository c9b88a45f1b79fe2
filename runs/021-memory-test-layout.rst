Run 021: layout of the memory test and its power
================================================

The outline stays frozen at 1959.36 x 1315.44 um. The floorplan of commit
7a3a89c starts at 55.49% utilization (54.1% for release 1.0). The new pins go
on the south edge between ``test_mode`` and ``scan_in[7]``.

``flow/collars.tcl`` finds each macro, the edge its pins face and the collar's
cells, and keeps them in an inclusive region of eight rows in front of the
pins, sized at twice the collar's cell area:

::

   collars: LB   u_line_buffer.u_mbist_lb, 216 cells (45 named), 4453 um2, pins on the north edge (MX)
   collars: CS   u_noise_estimator.u_mbist_cs, 219 cells (45 named), 4449 um2, pins on the south edge (R0)
   collars: CF0  u_predictor.u_mbist_cf0, 225 cells (36 named), 4081 um2, pins on the south edge (R0)

In a trial layout the collars' cells lay 62 to 85 um on average from their
macro's pin centre, against 101 to 116 um with bands across the whole pin edge
and up to 135 um with no region.

The clock tree step moves each BIST clock pin with its port's functional clock
pin onto the SRAM's own early buffer:

::

   cts: u_line_buffer.u_lb.u_macro/A_CLK              -0.626 ns from the register mean at the slow corner
   cts: u_line_buffer.u_lb.u_macro/A_BIST_CLK         -0.626 ns from the register mean at the slow corner

.. list-table::
   :header-rows: 1

   * - Stage (router's timing)
     - Release 1.0 (run 018)
     - Release 1.1
   * - Placement, pix_clk WNS
     - +0.707 ns
     - +0.97 ns
   * - Routed, setup / hold
     - +1.15 / +0.05 ns
     - +1.14 / +0.08 ns
   * - Detailed route
     - 0 markers
     - 0 markers, 0 antenna violations
   * - Cell utilization after routing
     - 56%
     - 58%

Power during a test
-------------------

Every memory is tested at once, so the test's power was measured from its
activity. ``make test-power`` simulates the routed netlist through a test,
costs each instance from the activity of its nets at the typical corner and
feeds the result to the static drop analysis with the chip's feed plan of run
014. The window runs from 20 us to 218 us, inside the test, over elements of
both write ports:

::

   activity: test.saif, scope test_power_tb/dut, 100.00 % of 145975 pins annotated
   power: 20.762 mW total, internal 18.069, switching 2.683, leakage 0.0098, SRAM macros 11.189
   4      VDD      4    328.9   104     0.87    0.072  1603.2   286.8  clkbuf_leaf_2__00556_ pass
   4      VSS      4    328.9   104     0.91    0.075   360.4   283.8  sram_clock_0 pass

The same script on the workload run of this layout gives 72.9 mW, where the
sign-off gives 82.3 mW (run 022), so it reads about 11% low. On the layout of
release 1.0 the difference lay in the flip-flops' internal power. Scaled by
that ratio the test takes about 23.4 mW,
under a third of the workload's, because the pixel pipeline is stopped and
each SRAM makes at most one access a cycle. The drop with the feed plan stays
under 1 mV (0.08%) on both rails. The cause of the 11% was not found.

Run 049: closure at 160 MHz
===========================

The release 2.0 netlist (synthesis at the 150 MHz constraints, 31,233 cells)
was laid out in the frozen 2.0 outline with the flow closing at
``constraints/func_160.sdc``: timing-driven placement, the tree step's repair,
the router's repair after global routing, the sizing recovery after detailed
routing and the three repair rounds after the fill all work to 6.25 ns. Two
layouts were made side by side and judged at placement and at the tree step,
each on the database of that stage.

* Region: the predictor loop in a placement region (``LOOP_REGION=1``, flow
  of commit 6fb7a84, ``build/pnr-160r``, four threads).
* Targets: no region, the repair targets of release 2.0 applied at 160 MHz
  (setup 0.05 ns at the tree step and global route, 0.19 ns in the sizing
  recovery, 0.07 ns in the repair rounds after the fill; hold 0.1, 0.035 and
  0.035 ns), ``build/pnr-160base``, eight threads, then ``build/pnr`` from
  commit 6fb7a84, which gave the same final DEF and GDS byte for byte.

Region
------

``flow/loop_region.tcl`` puts the loop's 1,085 registers (every predictor
register but the CF wrappers, collars and read-back) and the 12,152 gates
whose every load lies in the loop, 191,035 um2 in all, into an inclusive
region over the CF column's width between the collar bands of LB and CF2
(10.08 to 854.40 um by 181.44 to 824.04 um, 35% filled). A first box that
overlapped those bands stopped the detailed placer (DPL-0036 on 483 cells of
the LB collar), so the box stops at the bands.

At placement the region helped the loop: ``pix_clk`` WNS +0.071 ns against
-0.061 ns, with LB's read (no lead credit) as the worst path. The tree step
then failed the review's tests (finding G1 of the design review). With the
loop's registers packed together, the tree builder left 1,034 ps of skew in
the ``pix_clk`` tree (latency 2.07 to 3.10 ns, 320 ps of slew at a
register), so the register mean rose to 2.433 ns, and hold repair added 862
buffers, 179 of them on SRAM inputs:

.. list-table::
   :header-rows: 1

   * - At the tree step, slow corner
     - Release 2.0
     - Region
     - Targets
   * - Register mean
     - 1.830 ns
     - 2.433 ns
     - 1.802 ns
   * - SRAM leads, LB, CS, RL0, RL1
     - 0.686, 0.776, 0.723, 0.763 ns
     - 0.717, 0.693, 0.701, 0.726 ns
     - 0.692, 0.712, 0.745, 0.706 ns
   * - SRAM leads, CF0, CF1, CF2
     - 0.717, 0.706, 0.739 ns
     - 0.702, 0.723, 0.700 ns
     - 0.743, 0.710, 0.747 ns
   * - ``pix_clk`` tree skew (tree builder)
     - 118 ps
     - 1,034 ps
     - 102 ps
   * - Hold buffers, all and on SRAM inputs
     - 164, 80
     - 862, 179
     - 201, 91

Every lead stayed above 0.64 ns in both trials. On the final databases the
targets layout holds 314 hold buffers, 106 of them on SRAM inputs, against
332 and 128 in release 2.0. The region layout was still
taken to the GDS to price it: +0.125 ns of setup and +0.076 ns of hold at
160 MHz by the sign-off's slack check, and 61.99 mW of workload power at
120 MHz by its power check, 1.17 mW over the targets layout (60.82 mW). The
region was dropped. Its slack at 120 and 150 MHz and its power at 150 and
160 MHz were not measured. The script stays, off by default, so that the
trial can be repeated.

Targets
-------

The targets layout closed at 160 MHz without a region, useful skew or an RTL
change. The router's repair after detailed routing found the worst setup at
+0.128 ns (9 endpoints below the 0.19 ns recovery margin) and sized 29 cells
to reach +0.191 ns. The fill then cost 0.104 ns on the router's extraction,
and all three repair rounds found every class within its target and changed
nothing:

.. list-table::
   :header-rows: 1

   * - Class, router's extraction
     - After routing
     - After recovery
     - Filled, before and after each round
   * - Setup, slow corner, 160 MHz
     - +0.1276 ns (9 below 0.19)
     - +0.1913 ns
     - +0.0872 ns (target 0.07)
   * - Hold, fast corner
     - +0.0392 ns
     - +0.0392 ns
     - +0.0472 ns (target 0.035)
   * - Slew margin
     - 0.261 ns
     - 0.261 ns
     - 0.224 ns
   * - Capacitance margin
     - 0.040 pF
     - 0.040 pF
     - 0.038 pF
   * - Fanout
     - 0
     - 0
     - 0

The sign-off's slack check of this layout gave +0.152 ns at 160 MHz and
+0.557 ns at 150 MHz, hold +0.074 ns, and its power check 60.82 mW at
120 MHz, 0.30 mW over release 2.0, within the closure's allowance of about
2.6 mW (specification, Power goals). With no skew added, the loop's stages
keep their own cycles and no round-trip sum is needed. The whole sign-off of
this layout is run 050.

Not done
--------

Sizing and buffering beyond the flow's own repair, useful skew and an RTL
change were not needed, so they were not tried. The region trial ran on four
threads and the targets trial on eight, so their placements differ by more
than the region alone.

Run 044: release 2.0 floorplan, pins, clock lead and first layouts
==================================================================

The floorplan follows finding D2: LB in the south-west, CF0 to CF2 in the
north-west 60 um off the west edge as before, and RL0, RL1 and CS on the east
edge, CS back to back above RL1 and facing north to the noise estimator. The
outline comes from the rule of release 1.0 on the netlist the floorplan step
reads, and ``make pin-plan`` writes the pin list for it.

Stand-in trials
---------------

Before the 2.0 RTL existed, release 1.5's netlist with its four 2P macros
rewritten as 1P 256x64 (a script in the build folder, not committed; one
version with 64-bit data and 32 capture flops a macro) served the floorplan
trials. On it the rule gave 3,745 sites by 317 rows. A global route of the
placed design with the flow's layer adjustments ended with 2 tracks over on
two gcell edges, free tracks left, the tightest gcell at CS's north-west
corner (103% of what detailed routing can fill) and none at the CF channel's
east mouth. CS facing south over a channel of its own above RL1 routed worse
(52 tracks over on 18 gcell edges), so CS stands back to back with RL1.

Trial trees on the stand-in, with and without the ``pix_clk`` root delay
cells of release 1.5:

.. list-table::
   :header-rows: 1

   * - Figure
     - With
     - Without
   * - register mean, slow corner
     - 2.10 ns
     - 1.75 ns
   * - SRAM leads
     - 0.71 to 0.79 ns
     - 0.71 to 0.79 ns
   * - setup at 6.667 ns, hold
     - +0.48, +0.10 ns
     - +0.46, +0.10 ns
   * - hold buffers
     - 227
     - 229

The delay cells bought nothing once no 2P lead counts from the register mean,
so flow/cts.tcl leads every SRAM by 0.57 ns plus the placement estimate's
0.12 ns offset and builds no root delay. Without any lead, hold at the SRAM
inputs was about -0.6 ns at the slow corner, while the read keeps 2.2 ns at
120 MHz and 0.6 ns at 150 MHz (specification, SRAM read).

The 2.0 netlist
---------------

On the frozen netlist (run 043) the floorplan step printed::

   floorplan: cells 644050 um2 with scan flops, macros 524190 um2, 54% at 1.5:1 gives 3756 sites by 318 rows
   floorplan: core 1802.88 x 1202.04 um, die 1823.04 x 1224.72 um, die_area_um2 2232714, utilization 53.91%

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left, um
   * - LB
     - MX
     - 10.08, 11.34
   * - CF0
     - R0
     - 70.08, 1148.70
   * - CF1
     - MX
     - 70.08, 944.16
   * - CF2
     - R0
     - 70.08, 874.44
   * - RL0
     - MX
     - 1028.16, 11.34
   * - RL1
     - R0
     - 1028.16, 270.06
   * - CS
     - MX
     - 1028.16, 393.96

The pin plan put 17 west pins at 160.0 to 200.3 um, 66 east pins at 764.0 to
982.4 um, 84 north pins at 1,264.3 to 1,423.7 um and 21 south pins at 819.4
to 1,003.7 um, each edge in its release 1.5 order. The floorplan stage stops
on a list made for another outline, and the generator fails when a group
does not fit its edge.

``make congestion-picture`` routed the placed design globally with the flow's
adjustments: no overflow on any layer, 23.8% of the resources used. The map
(doc/images/congestion.png, and congestion_cf_mouth.png for the CF channel's
east mouth and the north edge east of it) is hottest along the CF channel and
at the west end of the RL1 and CS stack, with no overflow at either.

The flow ran from synthesis to the filled GDS with no change of setting. The
tree step inserted 164 hold buffers; the clock report of the final layout
gives a register mean of 1.767 ns and SRAM leads of 0.670 (CF2) to 0.783 ns
(CF0), all above the 0.40 ns floor. The floorplan and scan check passed 52
items, and fails on a flipped CF1, a moved RL1 and CS moved up. The grid
needed no change: eight Metal5 straps of each net cross every 1P 256x64
macro, and every supply shape is connected.

On the first layout, before the fresh flags were gated, the sign-off's slack
and electrical checks passed at both grades (setup +0.880 ns at 120 MHz and
+0.348 ns at 150 MHz, hold +0.077 ns). The layout of the frozen RTL is
signed off in run 045.

Not run
-------

No drop analysis or density check ran in this run (run 045 has them). The
scan chains' shift timing at the new pin places was left to the sign-off.
``make place-report`` fails on both SDCs as it did before this release,
because it reads the derates only from the top SDC file.

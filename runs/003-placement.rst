Run 003: placement of the full netlist
======================================

Commit 9436e2c was built from an empty build folder with ``make place``
(synthesis, floorplan, scan replacement, grid, global placement, chain
stitching, final placement) in 17 s of wall time on eight threads.

The floorplan sized the core from the synthesized cells with scan flops
(602,491 um2) and the macros (754,068 um2) at 54.11% and 1.5:1, which gives a
core of 1939.20 x 1292.76 um in a die of 1959.36 x 1315.44 um. After
placement and repair the cells take 637,555 um2 and the utilization is
55.51%.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target WNS (ns)
     - WNS (ns)
     - TNS (ns)
   * - pix_clk
     - -0.42
     - +0.707
     - 0.000
   * - hclk
     - 0
     - +6.943
     - 0.000

The worst pix_clk paths are the 2P SRAM reads into their capture flops, with
no credit for the planned early SRAM clock (RL0 +0.707, RL1 +0.709, LB and CS
+0.843 ns). The 1P reads have 0.96 to 1.16 ns. The advance enable reaches its
clock gates with 3.712 ns to spare and the eleven SRAM enables with 2.141 ns.
Five clock gates take other enables (the event queue's port register, the CF
capture gates and the zone read-back gate).

Scan chains: 5,518 flops in eight chains, seven on pix_clk (653 and 654 flops)
and one on hclk (941 flops). A first stitch ended six chains on data flops
without a reset, and the four-state run of the placed netlist then saw
``scan_out[0,1,3,4,5,6]`` unknown for up to 18.6 us after power-up. The stitch
now ends each chain on a flop with a reset (commit 9436e2c), and the
four-state run passes on the RTL and on the placed netlist. The scan shift run
passes on all eight chains (1,005 bits checked on each).

Not judged at this stage: hold (ideal clocks), routing, IR drop and DRC.

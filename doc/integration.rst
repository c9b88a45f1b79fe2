================================
Reindeer-DET integration notes
================================

Reindeer-DET is one flat hard macro, ``reindeer_det``, for each 512-column
sensor tap of the readout chip. Its outline is a 1.5:1 rectangle with the long
side east-west, about 1.96 x 1.32 mm, frozen at RTL freeze. The function, the
floorplan and the derivation of the budgets below are in *Reindeer-DET
specification*, and the ports and registers in *Reindeer-DET interface*.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 64

   * - Port
     - Value
     - Edge
     - Notes
   * - ``pix_clk``
     - 8.333 ns
     - west
     - pixel pipeline and event link
   * - ``hclk``
     - 20 ns
     - north
     - AHB-Lite slave, asynchronous to ``pix_clk``
   * - ``pix_rst_n``
     - at least 60 ns low
     - west
     - asserted and released asynchronously, synchronized inside
   * - ``hresetn``
     - at least one ``hclk`` rising edge low
     - north
     - released synchronously to ``hclk`` by the bus, timed as an AHB-Lite
       input

Either reset may be asserted alone. A pixel reset clears the pipeline, the
event queue and the counts, and the block then drops pixels until the fabric
side has sent its configuration again, at most 24 ``pix_clk`` cycles after the
release. A fabric reset returns the registers to their reset values and leaves
the pixel stream and its events running on the configuration already applied.
Commands written in the first three ``hclk`` cycles after the fabric reset are
carried out after those cycles. In ``scan_shift`` mode both clocks run at
40 ns.

Port budgets
============

Budgets count from the mean clock arrival at the block's registers. The chip
must deliver the inputs and take the outputs within the delays below. The
clock insertion delays are in the Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - Input delay
     - Output delay
     - Edge
   * - ``pix_valid``, ``pix_sol``, ``pix_sof``, ``pix_data``
     - 5.417 ns
     -
     - west
   * - ``evt_valid``, ``evt_ready``, ``evt_data``
     - 3.75 ns
     - 3.75 ns
     - east
   * - AHB-Lite, ``hresetn`` included
     - 8 ns
     - 8 ns
     - north

Inputs are characterized with an ``sg13g2_buf_4`` driver and outputs with a
10 fF load. Every pixel and event-link port has its own register at the pin.
``evt_ready`` drives the queue's pop decision directly.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - Edge
     - Ports
     - Pins
     - Layer
   * - west
     - ``pix_clk``, ``pix_rst_n``, ``pix_valid``, ``pix_sol``, ``pix_sof``,
       ``pix_data[11:0]``
     - 17
     - Metal3
   * - east
     - ``evt_valid``, ``evt_ready``, ``evt_data[63:0]``
     - 66
     - Metal3
   * - north
     - ``hclk``, ``hresetn``, ``hsel``, ``hwrite``, ``hready``,
       ``haddr[7:0]``, ``htrans[1:0]``, ``hsize[2:0]``, ``hwdata[31:0]``,
       ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - 84
     - Metal2
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - Metal2

The west pins lie within 60 um near the south end of the edge. The south pins
are spaced evenly from west to east in the order ``scan_in[0]``,
``scan_out[0]`` and so on to ``scan_out[6]``, then ``scan_en``,
``test_mode``, ``scan_in[7]``, ``scan_out[7]``. Within each of the other
edges the router sets the order of the pins.

Power
=====

The supply pins are vertical TopMetal1 straps, 2.2 um wide, in VDD and VSS
pairs 6.2 um apart, every 75.6 um across the whole block and over its full
height. There is no power ring. The chip connects the straps from TopMetal2,
which the block leaves free, and must feed every strap at both ends or more
often. The block's own static drop is limited to 3% per rail. It is estimated
at about 11 mV with the straps fed at both ends, while a strap fed at one end
only drops about 40 mV alone. The chip's drop adds to it. The SRAM array
supply is joined to VDD inside.

Fill
====

The block carries filler cells in every free site but no metal or active
fill, and its GDS and LEF block no fill. The chip's fill step must therefore
fill the block's free area together with the rest of the die. Measured on the
routed GDS without fill (run 008), Activ stands at 33% against a minimum of
35%, Metal1 to Metal5 at 12% to 26% against 35%, TopMetal1 at 6% against 25%
and TopMetal2 at 0%.

Test
====

In functional mode ``scan_en`` and ``test_mode`` must be 0. For scan shift both
are 1 and both clocks run at 40 ns. Chains 0 to 6 shift on ``pix_clk`` and
chain 7 on ``hclk``, each from ``scan_in[k]`` to ``scan_out[k]``.
``test_mode`` passes ``pix_rst_n`` straight to the pixel-domain flops and holds
every SRAM enable low. Every chain ends on a flop with a reset, so ``scan_out``
is known once the resets have acted. The BIST ports of the SRAMs are tied
inside the block and cannot be reached from outside.

Hand-off views
==============

The hand-off consists of these views, each built by make from a clean
checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - routed layout with the SRAM macros merged
   * - LEF
     - outline, pins and obstructions
   * - Liberty
     - timing at the slow (1.08 V, 125 C) and fast corners
   * - netlist
     - final gate-level Verilog with the scan chains stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints of the ``func`` and ``scan_shift`` modes

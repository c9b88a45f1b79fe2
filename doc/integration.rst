================================
Reindeer-DET integration notes
================================

Reindeer-DET is one flat hard macro, ``reindeer_det``, for each 512-column
sensor tap of the readout chip. These notes describe the block after release
2.1, whose outline is a rectangle of 1,823.04 x 1,224.72 um with the long side
east-west, frozen with the RTL of release 2.0. The function, the floorplan and the
derivation of the budgets below are in *Reindeer-DET specification*, and the
ports and registers in *Reindeer-DET interface*.

One layout serves three speed grades, which differ only in the pixel clock and
the budgets that are shares of its period (specification, Speed grades). The
120 MHz grade takes 512 pixels in every 533-cycle line at a line rate of
225 kHz, the 150 MHz grade at 281 kHz and the 160 MHz grade at 300 kHz. The
layout is closed at 160 MHz, and all three grades are timed on it. The chip
integrates the block at the grade it runs, with that grade's SDC view.

The block after release 2.1 keeps the registers, the ports, the modes,
``hclk``, the scan chains, the memory test and the testbench of release 2.0,
and ``ID[7:0]`` still reads 0x02. Its RTL mends two defects of release 2.1's
function (*Reindeer-DET release notes*, After release 2.1), and its layout,
made again from synthesis (run 053), replaces release 2.0 or 2.1 in a chip
unchanged (`Drop-in replacement`_). Release 2.1 added the 160 MHz grade. The
figures measured on a layout in these notes (timing, power, the memory test's
power and the static drop) are those of run 053's layout, from runs 054 and
055, unless a table gives another release's beside them. A chip that
integrates release 2.1 uses the integration notes of its release commit,
1b34f83.

Release 2.0 keeps the function, the registers, the ports, the port budgets,
the grades and the testbench of release 1.5. It holds LB, RL0, RL1 and CS in
single-port SRAMs of two columns a word in place of dual-port ones, and its
die is 13.4% smaller. The outline, the pin positions and every view change,
so release 2.0 is no drop-in replacement for release 1.5, and a chip moving to
it must place and connect the block again. A chip that integrates release 1.5
uses the integration notes of its release commit, a34f57a.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - Port
     - Value
     - Edge
     - Notes
   * - ``pix_clk``
     - 8.333 ns or slower (6.667 ns in the 150 MHz grade, 6.25 ns in the
       160 MHz grade)
     - west
     - pixel pipeline and event link
   * - ``hclk``
     - 20 ns or slower
     - north
     - AHB-Lite slave, asynchronous to ``pix_clk``
   * - ``pix_rst_n``
     - low for at least three ``hclk`` periods (60 ns at 20 ns)
     - west
     - asserted and released asynchronously, synchronized inside
   * - ``hresetn``
     - low for at least one ``hclk`` rising edge
     - north
     - released synchronously to ``hclk`` by the bus, timed as an AHB-Lite
       input
   * - ``mbist_start``
     - each level at least three ``pix_clk`` periods
     - south
     - asynchronous level, synchronized inside, like ``pix_rst_n`` bounded
       to one ``pix_clk`` period of wire

The two clocks may run at any periods within these bounds, either one faster,
because every crossing is a four-phase handshake of levels with its data held
until it closes (specification, Clock ratio). The block is timed at the
grade's period and 20 ns. One rule depends on the ratio: the outcomes that the
interface lists for ``hresetn`` during an open command hold only while the
``pix_clk`` period is at most the ``hclk`` period less the grade's crossing
bound, 8.333 ns at 120 MHz (11.67 ns at an ``hclk`` of 20 ns), 6.667 ns at
150 MHz (13.33 ns) and 6.25 ns at 160 MHz (13.75 ns). With a slower
``pix_clk`` the first command after such a fabric reset can be answered by the
withdrawn one, so the chip should not assert
``hresetn`` while a command is open in that case. The testbench runs the
handshakes with ``hclk`` at twelve ``pix_clk`` periods and at a quarter of
one, at four phases each.

Both clocks must run before either reset is released. The resets may be
asserted and released in either order, and either may be asserted alone.

#. A pixel reset clears the pipeline, the event queue and the counts. After
   its release the block drops pixels until the fabric side has sent its
   configuration again, which it does by itself. The set lands within
   8 ``pix_clk`` periods, 4 ``hclk`` periods and two crossing bounds of the
   release (163 ns, or 19.6 ``pix_clk`` cycles, at 120 MHz and 142.5 ns, or
   22.8 cycles, at 160 MHz, with ``hclk`` at 20 ns). ``STATUS.PIX_WAIT``
   reads 1 until then, and a frame whose ``pix_sof`` comes earlier is dropped
   whole.
#. A fabric reset returns the registers to their reset values and leaves the
   pixel stream and its events running on the configuration already applied.
   Commands written in the first three ``hclk`` cycles after its release are
   carried out after those cycles.
#. After both resets, software writes the configuration registers, writes
   ``CTRL.APPLY``, and waits for ``STATUS.APPLY_BUSY``, ``APPLY_PENDING`` and ``PIX_WAIT`` to
   read 0 before the first frame starts, so that frame 0 uses that set.

In ``scan_shift`` mode both clocks run at 40 ns.

Port budgets
============

Each grade has its own clock constraints and SDC view. ``hclk`` is 20 ns with
0.6 ns of setup and 0.05 ns of hold uncertainty in every grade, and the scan
shift mode has one view for all of them (``reindeer_det_scan_shift.sdc``).

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 18 32

   * - Grade
     - ``pix_clk`` period
     - Setup uncertainty
     - Hold uncertainty
     - SDC view
   * - 120 MHz
     - 8.333 ns
     - 0.25 ns
     - 0.05 ns
     - ``reindeer_det_func.sdc``
   * - 150 MHz
     - 6.667 ns
     - 0.2 ns
     - 0.05 ns
     - ``reindeer_det_func_150.sdc``
   * - 160 MHz
     - 6.25 ns
     - 0.1875 ns
     - 0.05 ns
     - ``reindeer_det_func_160.sdc``

Budgets count from the mean clock arrival at the block's registers. The chip
must deliver the inputs and take the outputs within the delays below. The
clock insertion delays are in the Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - 120 MHz, in and out
     - 150 MHz, in and out
     - 160 MHz, in and out
     - Edge
   * - ``pix_valid``, ``pix_sol``, ``pix_sof``, ``pix_data``
     - 5.417 ns in
     - 4.333 ns in
     - 4.0625 ns in
     - west
   * - ``evt_valid``, ``evt_ready``, ``evt_data``
     - 3.75 ns, 3.75 ns
     - 3 ns, 3 ns
     - 2.8125 ns, 2.8125 ns
     - east
   * - AHB-Lite, ``hresetn`` included
     - 8 ns, 8 ns
     - 8 ns, 8 ns
     - 8 ns, 8 ns
     - north
   * - ``mbist_done``, ``mbist_fail``
     - 3.75 ns out
     - 3 ns out
     - 2.8125 ns out
     - south

Inputs are characterized with an ``sg13g2_buf_4`` driver and outputs with a
10 fF load. Every pixel and event-link port has its own register at the pin.
``evt_ready`` drives the queue's pop decision directly.

The sign-off's slacks of the block at each grade, at the slow corner with the
fill, 5% OCV and the grade's uncertainty, and hold at the fast corner (run
055):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Check
     - 120 MHz
     - 150 MHz
     - 160 MHz
   * - Setup, register to register
     - +1.289 ns
     - +0.552 ns
     - +0.147 ns
   * - Setup, outputs
     - +2.738 ns
     - +1.872 ns
     - +1.655 ns
   * - Recovery
     - +2.907 ns
     - +1.291 ns
     - +0.886 ns
   * - Hold, func and scan shift
     - +0.058, +0.058 ns
     - the same
     - the same
   * - Removal
     - +0.105 ns
     - the same
     - the same

Pins
====

Every signal pin is a rectangle of 0.20 x 0.72 um at the edge of the outline.
Positions are pin centres along the edge, from the south-west corner on the
west and south edges, from the south-east corner on the east edge and from the
north-west corner on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 9 41 7 11 20 12

   * - Edge
     - Ports
     - Pins
     - Layer
     - Centres (um)
     - Pitch (um)
   * - west
     - ``pix_clk``, ``pix_rst_n``, ``pix_valid``, ``pix_sol``, ``pix_sof``,
       ``pix_data[11:0]``
     - 17
     - Metal3
     - 160.0 to 200.3
     - 2.52
   * - east
     - ``evt_valid``, ``evt_ready``, ``evt_data[63:0]``
     - 66
     - Metal3
     - 764.0 to 982.4
     - 3.36
   * - north
     - ``hclk``, ``hresetn``, ``hsel``, ``hwrite``, ``hready``,
       ``haddr[7:0]``, ``htrans[1:0]``, ``hsize[2:0]``, ``hwdata[31:0]``,
       ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - 84
     - Metal2
     - 1,264.3 to 1,423.7
     - 1.92
   * - south
     - ``scan_en``, ``test_mode``, ``mbist_start``, ``mbist_done``,
       ``mbist_fail``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 21
     - Metal2
     - 819.4 to 1,003.7
     - 9.12 or 9.60

Each pin keeps its edge, its layer and its order along the edge from release
1.5, and its place from release 2.0. The south pins run from west to east in
the order ``scan_in[0]``, ``scan_out[0]`` and so on to ``scan_out[6]``, then
``scan_en``, ``test_mode``, ``mbist_start``, ``mbist_done``, ``mbist_fail``,
``scan_in[7]``, ``scan_out[7]``. The pixel pins are centred 50 um above LB, so
that their port registers stand beside LB's pins and the clock root.

flow/pins.txt lists every pin's rectangle. It is written by
``scripts/pin_plan.py`` (``make pin-plan``) from the outline and the macro
places of the floorplan, and the floorplan stage stops on a list made for
another outline. The abstract's pins equal the list (``make pin-check``,
run 055).

Drop-in replacement
===================

The layout replaces release 2.0 or 2.1 in a chip without a change to the
chip's floorplan or routing. Its abstract has the size, origin and class of release
2.0's, and every pin has release 2.0's name, direction, use, layer and
rectangles. ``make drop-in-check`` compares the abstract of each build with
the abstract of release 2.0, taken from views/ at commit feded92, and fails on
any difference, naming the pin and its shapes. It is one of the project's own
steps in ``make signoff``. ``make drop-in-fault`` moves ``evt_ready`` by one
Metal3 track (0.42 um) in a copy of release 2.0's abstract and shows that the
check rejects it. The comparison leaves out the obstructions and the pins'
antenna figures, which follow the routing inside the block.

Everything inside the outline may differ from release 2.0. The chip must take
every view of this layout (`Hand-off views`_), the abstract's antenna figures
included, and time the block again at its grade.

Blockages
=========

The abstract blocks every routing layer that the block uses, each with one
rectangle over the whole outline, and leaves TopMetal2 open. The chip places
its feed straps (`Power`_) and its fill there, and its router may cross the
block on TopMetal2.

.. list-table::
   :header-rows: 1

   * - Layer
     - Obstruction in the abstract
   * - Metal1 to Metal5, TopMetal1
     - (0, 0) to (1,823.04, 1,224.72) um, the whole outline, outside the pins
   * - TopMetal2
     - none

Power
=====

The supply pins are vertical TopMetal1 straps, 2.2 um wide, in 24 VDD and VSS
pairs 6.2 um apart, every 75.6 um across the whole block and over its full
height. There is no power ring, and the SRAM array supply is joined to VDD
inside. At the workload's 60.53 mW at 120 MHz, 75.47 mW at 150 MHz and
80.47 mW at 160 MHz (run 055) the block draws about 50, 63 and 67 mA from
each rail.

The static drop of each rail is limited to 3%, and the block's drop adds to
the chip's. The block's share is 1% and the chip's 2%, both of the slow
corner's 1.08 V, so the block may drop 10.8 mV from its feed points and the
chip's grid 21.6 mV from the pads to the feed points, TopVia2 included.

The chip feeds the block from horizontal TopMetal2 straps in VDD and VSS
pairs, with a TopVia2 array at every crossing with a TopMetal1 strap of the
same net. The pairs must be at most a quarter of the die height apart
(306.2 um), and the outermost pairs at most half that (153.1 um) inside the
north and south edges. The feed points below are the farthest placement that
this allows.

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal2 straps, from the south edge (um)
     - TopMetal1 straps, from the west edge (um)
     - Feed points
   * - VDD
     - 149.09, 455.27, 761.45, 1,067.63
     - 29.88 + 75.6 k, k = 0 to 23
     - 96
   * - VSS
     - 157.09, 463.27, 769.45, 1,075.63
     - 23.68 + 75.6 k, k = 0 to 23
     - 96

The static drop with ideal sources at these feed points, at the typical
corner's power (runs 054 and 055, ``make ir-feed`` and ``make mbist-power``):

.. list-table::
   :header-rows: 1

   * - Load
     - 120 MHz, VDD and VSS
     - 150 MHz, VDD and VSS
     - 160 MHz, VDD and VSS
     - Release 2.1 (run 050), 120, 150 and 160 MHz, VDD and VSS
   * - workload
     - 1.75, 1.53 mV
     - 2.19, 1.92 mV
     - 2.33, 2.04 mV
     - 2.25, 1.47 mV; 2.82, 1.84 mV; 3.00, 1.96 mV
   * - memory test
     - 1.44, 1.67 mV
     - 1.80, 2.08 mV
     - 1.92, 2.23 mV
     - 1.16, 1.28 mV; 1.45, 1.60 mV; 1.55, 1.71 mV

The sign-off's own drop check, which feeds every strap along its length,
reads 0.113% at 120 MHz, 0.141% at 150 MHz and 0.151% at 160 MHz (release
2.1: 0.108%, 0.135% and 0.144%; release 2.0: 0.082% and 0.102%).

The worst workload drop lies at the west end of the macro stack on the east
edge, beside CS and RL1 on VDD (1,006 x 310 um) and between RL0 and RL1 on
VSS (1,416 x 215 um), and the memory test's beside the clock buffer at
1,408 x 219 um (runs 054 and 055). On the release 2.0 layout at 150 MHz the
drop rose to 2.65 mV with two pairs at twice the pitch, to 6.15 mV with a
pair along the north and south edges only, and to 14.85 mV with a pair along
the south edge only (run 045, ``make ir-feed``), and on this layout at
150 MHz to 2.68, 6.94 and 14.81 mV (run 055). The last is over the block's
share, so every strap must be fed at both ends or more often.

Workload power
--------------

The figures are the sign-off's, at the typical corner (1.2 V, 25 C) on the
testbench's workload run, which accepts 0.96 pixels a cycle and sends 49
events. The sign-off's power check charges a flop's clock pin with the
Liberty's unconditioned internal power table at every edge, besides the table
whose condition holds. The router's own power report charges only the
conditioned table, and reads a quiet flop at about half (run 027). Both
readings of the same layout, activity and parasitics are given (run 055),
with release 2.1's (run 050) beside them at 120 MHz. Release 2.0's figures
are in run 045 and release 1.5's in run 040.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - 120 MHz
     - 150 MHz
     - 160 MHz
     - 120 MHz, 2.1
   * - SRAM macros
     - 24.44
     - 30.51
     - 32.53
     - 24.43
   * - Flops
     - 20.71
     - 25.82
     - 27.53
     - 20.74
   * - Clock buffers
     - 6.94
     - 8.62
     - 9.18
     - 7.17
   * - Clock gates
     - 0.30
     - 0.36
     - 0.39
     - 0.30
   * - Other logic and buffers
     - 8.14
     - 10.16
     - 10.84
     - 8.18
   * - Total, sign-off
     - 60.53
     - 75.47
     - 80.47
     - 60.82
   * - Total, router's reading
     - 54.02
     - 67.37
     - 71.83
     - 54.36

The layout of run 053 draws 0.29 to 0.37 mW less than release 2.1's, in the
clock buffers and the logic. Against release 1.5 the saving is the SRAMs'.
Each line memory now makes one 64-bit access for each valid pixel, a read at
an even column and a write at an odd one, where each 2P macro of release 1.5
was read and written once. The sign-off's reading weights each state of an
SRAM clock pin by the product of its enable duties, which reads the four 1P
line memories low, because their REN is the complement of WEN. Counted edge
by edge, the SRAMs draw 27.75 mW at 120 MHz, 34.64 mW at 150 MHz and
36.94 mW at 160 MHz, and the sign-off's totals become 65.33, 81.47 and
86.87 mW (*Reindeer-DET specification*, SRAM power; run 055). A chip budget
should use those totals, and allow for the spread between the two readings,
6.51, 8.10 and 8.64 mW, which lies in the flops. The memory test's power
below comes from the same weighting and was not counted. The power scales
with the pixel rate and the event rate of the chip's own traffic, which the
workload only samples. The workload's power at each grade is held to that
grade's goal, by the sign-off and with the SRAM clock energy counted
(specification, Power goals).

Fill
====

The block carries its own fill, and the chip must add none inside its
outline except on TopMetal2. The block's timing views and its sign-off at
every grade are made with this fill in the layout.

.. list-table::
   :header-rows: 1

   * - Layer
     - Filled by
     - Form in the GDS
   * - Activ
     - the block, outside every instance outline
     - Activ:filler (1/22)
   * - GatPoly
     - nobody (21.84%, against a 15% minimum)
     - none
   * - Metal1 to Metal5, TopMetal1
     - the block
     - drawn metal (x/0), from the special net ``FILL`` of the DEF
   * - TopMetal2
     - the chip
     - the chip's fill

The metal fill is part of the routed database. It is the special wiring of
a net ``FILL`` with ``USE GROUND``, no pins and shapes of type ``DRCFILL``,
so that extraction from the DEF sees it and the placement check does not
take it for a blockage. Pieces are 1 to 5 um wide on Metal1 to Metal5 and 5
to 8 um on TopMetal1, at least 0.5 um apart (3.5 um on TopMetal1). They keep
0.8 um from other metal on Metal1, Metal3 and Metal4, 0.6 um on Metal2,
1.5 um on Metal5 and 3.0 um on TopMetal1, 2.0 um from clock wires on their
own layer and the layers next to it, and 2.0 um from the block's pins. Over
the SRAMs only Metal5 and TopMetal1 are filled. The fill leaves the abstract
as it is (see `Blockages`_), and ``FILL`` is no pin of it.

The release GDS carries the metal fill as drawn metal, because the sign-off
holds every wire of the database to the drawn layers of the GDS, and the
database must keep the fill as wiring of ``FILL`` for the sign-off's
extraction to see it. The chip therefore receives the fill as floating
drawn shapes. With the fill on the kit's filler datatype (Metal1 8/22,
Metal2 10/22, Metal3 30/22, Metal4 50/22, Metal5 67/22, TopMetal1 126/22),
the sign-off's LVS found the 244,134 fill shapes of a release 1.5 layout
missing from the drawn layers (run 039). ``make filler-gds`` streams the same
layout with the fill on the filler datatype, from a copy of the DEF in which
the wiring of ``FILL`` is written as DEF fill, and stops unless every fill
rectangle arrives there. The two GDS hold the same metal, layer by layer. ``make
fill-rules-drc`` runs the kit's filler rules on that form: the main deck's
Metaln:filler and TopMetal1:filler tables (MFil.a2, MFil.c, TM1Fil.a1,
TM1Fil.c) on the whole GDS, and the extra rules M1Fil.a1 to M5Fil.d and
TM1Fil.a, b and d on a copy that holds only the filler layers and TRANS,
which is all that they read. ``make fill-rules-fault`` shows the target
failing on a small GDS with one fault for each rule. On the layout of run
053 they found no marker (run 056).

The Activ fill is drawn into the GDS alone, on a 5.5 um lattice with 1.0 um
gaps, outside every cell, filler cell and SRAM outline, and at least 0.5 um
inside the outline.

Densities
---------

The kit's density deck on the block's final GDS (``make density``, run 055)
gives, over the outline and in its worst 800 um window:

.. list-table::
   :header-rows: 1

   * - Layer
     - Outline
     - Worst window
     - Rule
   * - Activ
     - 37.83%
     - 36.31%
     - 35% to 55%, window 25% to 65%
   * - GatPoly
     - 21.84%
     - -
     - at least 15%
   * - Metal1
     - 40.08%
     - 37.76%
     - 35% to 60%, window 25% to 75%
   * - Metal2
     - 36.42%
     - 30.15%
     - 35% to 60%, window 25% to 75%
   * - Metal3
     - 36.56%
     - 29.10%
     - 35% to 60%, window 25% to 75%
   * - Metal4
     - 38.59%
     - 29.54%
     - 35% to 60%, window 25% to 75%
   * - Metal5
     - 38.08%
     - 27.64%
     - 35% to 60%, window 25% to 75%
   * - TopMetal1
     - 35.22%
     - -
     - 25% to 70%
   * - TopMetal2
     - 0%
     - -
     - the chip's

On the earlier layouts the worst metal windows lay in the middle of the block,
where the standard cells are densest and the space to signal wires and the
keep-outs round clock wires leave little room for fill. Metal3 fill therefore
keeps 0.6 um from other metal, as Metal2 does, in place of 0.8 um, which left
the worst Metal3 window at 25.46% in release 1.4 (runs 032 and 039). Every
window of the block, those at the outline's edge included, is at 27.64% or
more on every metal.

Keeping the chip's fill out
---------------------------

The block's GDS carries the kit's no-fill markers (datatype 23) on Activ,
GatPoly, Metal1 to Metal5 and TopMetal1 over its outline, and none on
TopMetal2. Each layer's marker is cut into 5 x 4 tiles of at most
364.21 x 305.81 um with gaps of 0.5 um, because GFil.i fails a GatPoly
no-fill shape over 400 um and touching tiles merge. No fill cell of the
kit's generator fits in a gap. The chip's fill step must honour the
markers, and needs no keep-out of its own. The kit's density deck does not
read the markers, so the chip's density counts the block as drawn.

On a test frame that holds the block with 50 um round it (``make
fill-frame``, run 056), the kit's generator added nothing on the block's
layers inside its outline, filled TopMetal2 over 47.66% of it, and the kit's
main DRC deck found no marker outside the SRAM macros. The 7,168
``metal1_pin_Offgrid`` markers that it found lie inside the kit's SRAM
layouts, which the sign-off treats as black boxes. Without the markers the
generator filled every one of those layers inside the outline and the target
failed (run 034, release 1.4). The block's fill keeps 0.5 um (Activ) and over
3 um (TopMetal1) from its outline, so the chip's fill against the outline
meets the fill-to-fill spacings of the kit's extra rules.

Cost of the fill
----------------

The sign-off's extraction adds 8.3% to the capacitance of the nets that run
beside the fill (runs 031 and 035). The fill is drawn inside the closure loop,
so every grade is timed with it. Timed by the sign-off on the final layout
of run 053 with the fill and with it left out (``make fill-cost``, run 054):

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup slack with fill
     - Without fill
     - Hold slack with fill
     - Without fill
   * - 120 MHz (8.333 ns)
     - +1.289 ns
     - +1.381 ns
     - +0.058 ns
     - +0.058 ns
   * - 150 MHz (6.667 ns)
     - +0.552 ns
     - +0.661 ns
     - +0.058 ns
     - +0.058 ns
   * - 160 MHz (6.25 ns)
     - +0.147 ns
     - +0.257 ns
     - +0.058 ns
     - +0.058 ns

The fill costs 0.092 ns of setup at 120 MHz and 0.110 ns at 150 and 160 MHz,
and leaves hold as it is (release 2.1: 0.047, 0.069 and 0.069 ns). The
recovery stage keeps 0.19 ns of setup ahead of the fill, because on the
release 1.5 layout the fill took 0.12 ns from the worst 150 MHz path in the
router's timing (run 040).

Test
====

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - functional
     - 0
     - 0
     - normal operation
   * - scan capture
     - 0
     - 1
     - flops take their functional inputs, ``pix_rst_n`` reaches the
       pixel-domain flops directly, every SRAM enable and BIST enable is
       held low
   * - scan shift
     - 1
     - 1
     - both clocks at 40 ns, eight chains shift

Every flop is a scan flop. The chains run from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 6 shift on ``pix_clk`` and hold 750 flops
(chain 0) or 751, and chain 7 shifts on ``hclk`` and holds 956. Every chain
ends on a flop with a reset, so ``scan_out`` is known once the resets have
acted. The chains
are traced from the final netlist and shifted in simulation by
``make scan-sim``, and ``make test-mode`` shows in simulation of the RTL and
of the final netlist that ``test_mode`` passes ``pix_rst_n`` to every
pixel-domain reset pin without a clock, keeps every SRAM enable and BIST
enable low and blocks the memory test.

Memory test
-----------

The block tests its seven SRAMs with a built-in self-test on ``pix_clk``
(specification, Memory test). The tester runs it in the functional mode,
with ``scan_en`` and ``test_mode`` low and both clocks running:

#. Release both resets and wait at least three ``pix_clk`` cycles with
   ``mbist_start`` low.
#. Raise ``mbist_start`` and hold it high.
#. Wait for ``mbist_done`` to rise, and call the block failed if it has not
   risen 10,500 ``pix_clk`` cycles after the rise of ``mbist_start``, the
   bound that the testbench's memory test runs apply.
#. Read ``mbist_fail``. 0 means that every compared bit of every memory read
   back as written in every element. ``MBIST_STATUS`` (0x3C) gives one flag a
   memory (LB, CF0, CF1, CF2, RL0, RL1, CS) and can be read over AHB-Lite at
   any time.
#. Lower ``mbist_start``, which clears ``mbist_done`` and ``mbist_fail``.
#. Assert ``pix_rst_n``. The SRAM contents are undefined after a test, and
   the block drops every pixel until this reset.

The test is March C+ with a solid and a checkerboard background, each
followed by a bit-mask element, on every memory at once through its single
port. Its length does not depend on the grade and its power does:

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz (8.333 ns)
     - 150 MHz (6.667 ns)
     - 160 MHz (6.25 ns)
     - Release 1.5 at 120 and 150 MHz
   * - Length, rise of ``mbist_start`` to rise of ``mbist_done``
     - 9,313 cycles, 77.61 us
     - 9,313 cycles, 62.09 us
     - 9,313 cycles, 58.21 us
     - 28,843 cycles, 240.35 and 192.30 us
   * - Time-out, 10,500 cycles
     - 87.50 us
     - 70.00 us
     - 65.63 us
     - 29,500 cycles
   * - Power, typical corner
     - 32.94 mW
     - 41.08 mW
     - 43.80 mW
     - 17.65 and 21.98 mW
   * - Energy of one test
     - 2.56 uJ
     - 2.55 uJ
     - 2.55 uJ
     - 4.24 and 4.23 uJ

The length is the testbench's measurement at each period and the power the
sign-off's (run 055). Release 2.1 drew 33.07, 41.23 and 43.96 mW (run 050). At a slower ``pix_clk`` the time grows
with the period. The power is about half of the workload's and twice release
1.5's, because every line memory now makes a 64-bit access in each cycle of
the test, but the test lasts a third as long. The drop during a test is given
under `Power`_. The chip's test power budget must allow the figure of its
grade.

A rise of ``mbist_start`` is taken only while ``test_mode`` is low. After a
pixel reset, ``mbist_start`` must be low for the first four ``pix_clk`` cycles
after the release of ``pix_rst_n`` before a rise can start a test.
Lowering ``mbist_start`` before ``mbist_done`` aborts the test within about
800 cycles without a result. The test does not check the bits that the
function never reads (LB 63:56 and 31:24, RL0 63:62 and 31:30, RL1 63:52 and
31:20, CS 63:53 and 31:21, CF2 63:16), the functional address, data and
enable paths into the macros, ``DOUT`` held through a write with ``REN`` low,
retention, or speed beyond the grade's clock.

The power is taken over the clean test of the testbench's ``+test=mbist`` run
with signoff/reindeer_det_mbist_120.toml (120 MHz),
signoff/reindeer_det_mbist.toml (150 MHz) and
signoff/reindeer_det_mbist_160.toml (160 MHz). ``make mbist-power`` runs all
three and takes the drop with the feed plan from each. ``make mbist-netlist``
runs the clean test and a test with one fault in each memory on the final netlist.

Spare cells and ECO
===================

The block carries 639 spare gates for metal-only fixes, in 71 clusters on a
130 um grid over the standard-cell area. Each cluster holds two
``sg13g2_inv_2``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one
``sg13g2_mux2_1``, one ``sg13g2_a21oi_1`` and one ``sg13g2_a22oi_1``, whose
inputs are tied low through three ``sg13g2_tielo``. A spare is named
``spare_<cluster>_<kind><n>`` and is free while its output is on no net. The
spares are ``dont_touch``, and the chip's netlist and layout steps must keep
them. There are no spare flip-flops, because a plain flop fails the
project's scan check and a scan flop outside the chains would change their
lengths.

In release 2.0 every spare is free: 142 inverters, 142 NAND2, 142 NOR2,
71 MUX2, 71 A21OI and 71 A22OI. The smaller outline holds 71 clusters on
the grid, where release 1.5 had 75.

A metal revision wires spares on metal and via layers only. Release 1.3 was
made so from the routed layout of release 1.2 (run 028), by the steps below.
On a filled layout the script takes the fill off the pin box of every net
that it routes again, 2 um wider, on Metal1 to Metal5, and fills that area
again once the nets are routed, with the procedures of the repair rounds.
Its fill changes are on the metal layers too.

#. Change the RTL, and synthesize it for the equivalence check's reference.
#. Read the slack of the cones that the change touches (``make cone-slack``
   with the nets in ``CONE_NETS``) and the nets that it needs in the routed
   netlist.
#. Write a change file. Each spare is a block
   that starts ``spare LABEL KIND near INSTANCE/PIN``, followed by one line
   for each signal input of the kind (``PIN net NAME``, ``PIN spare LABEL``
   for the output of another new spare, or ``PIN low``), and one
   ``load INSTANCE/PIN`` line for each functional pin to move onto the
   spare's output, a new net ``eco_LABEL``. KIND is ``inv``, ``nand2``,
   ``nor2``, ``mux2``, ``a21oi`` or ``a22oi``. The change file of release
   1.3 is flow/release_1_3.change at its commit a1602ea.
#. Run ``make eco-metal ECO_START=<routed folder> ECO_DIR=<new folder>
   ECO_CHANGE=<file>``. The script takes the nearest free spare of each kind,
   frees its inputs from the tie net, moves only the named pins, and routes
   the touched nets again. It reads the whole file before the first edit and
   refuses a scan flop's SCD or SCE pin, an unknown name and a line it cannot
   read. It refuses every command that sizes, buffers, places or inserts
   diodes, and stops on a router marker, an antenna violation, a moved cell
   or a slew, capacitance or fanout violation on a touched net. Its report
   lists each spare, its cluster and distance to each load, and each net
   routed again.
#. Prove the netlist equal to the new RTL's synthesis (``make equiv``), run
   the scan shift simulation, compare the masks (``make mask-diff``) and run
   the sign-off with a ``[frozen]`` section against the start.

The change file tests/eco/trial.change has no intended function. It names
only ports and registers, so it reads on any layout built from the same
RTL, and it serves to try the steps on a new layout before a real change::

   make eco-metal ECO_START=build/pnr ECO_DIR=build/pnr-metal-eco ECO_CHANGE=tests/eco/trial.change
   make mask-diff MASK_BASE=build/pnr/streamed.gds MASK_ECO=build/pnr-metal-eco/final.gds

Each group of a change must be exact register by register, because the
equivalence check compares at the registers and does not know that, for
example, the register selects are one-hot. A scan data pin must never move,
because the chain would then change in shift while the functional checks
still pass.

Timing repair after routing and fill is a stage of the flow (``make eco``),
run as three rounds on the filled layout. Each round extracts the block with
its fill, times both modes at the slow corner for setup, slew, capacitance
and fanout and at the fast corner for hold, and repairs a class only when it
falls short of its target, by sizing and buffering. It then takes the fill
off the changed cells and the nets routed again, routes them, and fills that
area again. The targets are a setup slack of 0.07 ns and a hold slack of
0.035 ns. The stage's own timing reads hold up to 29 ps higher than the
sign-off on near-critical endpoints, and flat timing at the chip reads a
block's hold up to 6 ps worse than the block alone, and the hold target
covers both. In release 1.4 the first round sized 20 cells up and the other
two found nothing to repair (run 033).

Hand-off views
==============

The views are built by ``make views`` from the filled layout into
build/pnr/views/. The abstract, the Liberty views and the SDC views are
committed in views/. The GDS, the SPEF files and the netlist are not. Their
SHA-256 sums are committed in views/SHA256SUMS and listed in the release
notes, and ``make views`` builds the files themselves, the netlist as
build/pnr/views/reindeer_det.v. Up to release 2.0 the netlist was committed in
views/ as well. The GDS holds the block's metal and Activ fill and its no-fill
markers, and the SPEF files are extracted from the DEF with the fill. Each
text view starts with the name of the script that wrote it and the commit of
the layout's sources. ``make view-checks`` repeats the checks of the table on
a build, and ``make view-faults`` shows each check failing on a damaged copy
(run 016). The views of each release are those of views/ at its commit.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Checked by
   * - LEF
     - ``reindeer_det.lef``
     - pins (layer, rectangle, direction) equal to the routed DEF and the
       Liberty, Metal1 to TopMetal1 blocked over the whole outline outside
       the pins, and every signal pin on the layer and rectangle of
       flow/pins.txt (``make pin-check``)
   * - Liberty
     - ``reindeer_det_slow.lib``, ``reindeer_det_fast.lib``
     - every setup, hold and clock-to-output arc within 10 ps of static
       timing of the routed block at the same corner, at three table points,
       each clock's ``minimum_period`` and minimum pulse widths and each
       input's ``max_transition`` within 10 ps, and the clock pin
       capacitances within 1 fF
   * - netlist
     - ``reindeer_det.v``
     - written with the final database, scan chains stitched, spares
       included; SHA-256 sum, equal in two builds of one commit
   * - SDC
     - ``reindeer_det_func.sdc`` (120 MHz), ``reindeer_det_func_150.sdc``
       (150 MHz), ``reindeer_det_func_160.sdc`` (160 MHz),
       ``reindeer_det_scan_shift.sdc``
     - read in the router on the routed block, with ``check_setup`` as clean
       as with the project's constraints, the same worst slack in every path
       group with both corners loaded, and one corner at a time the same
       within the measured arrival and credit difference
   * - GDS, SPEF
     - ``reindeer_det.gds``, ``reindeer_det_slow.spef``,
       ``reindeer_det_fast.spef``
     - SHA-256 sums, equal in two builds of one commit

Each Liberty view is written in a session with only its own corner loaded.
Its setup and hold arcs carry the block's 5% derates, while its
clock-to-output arcs are nominal, so the chip's own derates apply to them as
to other cell delays. No clock uncertainty is included in the arcs, while
``minimum_period`` keeps the block's uncertainty and derates. The minimum
pulse widths leave out the credit for clock reconvergence, so they lie 28 to
138 ps above what the sign-off's timing gives. ``pix_rst_n``,
``mbist_start``, ``scan_en`` and ``test_mode`` have no timing arc.
``pix_rst_n`` and ``mbist_start`` are asynchronous, and their wires to the
block are bounded by the SDC's ``set_max_delay`` of one ``pix_clk`` period
(8.333, 6.667 or 6.25 ns) without clock latency. The Liberty views are the
same for every grade, because the arcs do not depend on the period, and
``minimum_period`` gives the block's own limit. The Liberty check does not compare the outputs' maximum transitions
and capacitances, the clock tree path tables or the capacitances of inputs
other than the clocks. It fails on a fast view written with both corners
loaded, which differs only in ``minimum_period`` (run 016, make view-faults).

Each SDC stands alone. It sources no file and uses no variable. Port delays
are the budgets above, set with ``-reference_pin`` on the register nearest
the mean clock arrival of their clock, so they count from the block's own
clock arrival. The ``scan_shift`` SDC holds ``scan_en``, ``test_mode`` and
both resets high by case analysis. The driving cell (``sg13g2_buf_4``) and
load (10 fF) lines serve the block's own timing, and chip timing replaces
them with its own. The SDCs were not read in flat timing of a chip.

Timed one corner at a time, as the sign-off times, the SDC views can name
another reference register than the project's constraints choose at that
corner. A port path then gets another clock reconvergence credit, because the
credit covers only the part of the clock tree that the port's register shares
with the reference register. On the release 1.2 layout the views read port
slacks up to 56 ps higher than the project's constraints, at the ``evt_data``
hold check in ``scan_shift`` at the slow corner (19 ps in the functional
modes), and at most 0.5 ps of that comes from the registers' arrivals. With
both corners loaded the two are equal. ``make check-sdc-views`` allows each
path group exactly its measured arrival difference and change of credit.

The release notes name the reference registers of each release's SDC views.

Reference model and vectors
===========================

The block's function is defined bit for bit by the Python model
``model/reindeer_model.py``. ``model/make_cases.py`` runs it on the cases of
the block's own testbench and writes one folder for each case under
``tests/cases/``. It needs Python 3 with NumPy and writes all cases in about
55 s, 46 s of it for ``tall``, with ``python3 model/make_cases.py --taps 8
--out FOLDER`` (case names may follow to write only those). ``TAPS`` must
equal the block's, which the chip reads from the ``ID`` register. Every run
repeats the model's self-checks: the running column-sum energy against a
direct sum of the 25 squares, the square root against an integer square root
over all 2^23 radicands, and the widths of the column sums and scores. A
case whose self-check fails is not written, and the run exits with 1.
``make cases-check`` regenerates every case into ``build/cases`` and fails,
naming each file, when a committed file differs from the model's.

Every file is read by ``$readmemh``, one hexadecimal value a line without a
prefix.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Contents
   * - ``frames.hex``
     - 20 words of 32 bits for each frame, then one word 0: the height H in
       lines of 512 pixels, ``DETECT_EN``, ``THRESH``, ``STEP``, ``SIG0_A``,
       ``SIG0_B``, ``SIG1_A``, ``SIG1_B``, ``ZONE_INIT0`` to ``ZONE_INIT9``
       as written to the registers (sign-extended), the zone reset word (0
       for a zone reset before the frame, ``ffffffff`` for none), and the
       flags (bit 0: apply this set in the blanking before the frame)
   * - ``pixels.hex``
     - 12-bit pixels, three digits each, all frames in raster order (in
       ``tall`` a tile of lines, whose line y mod T gives line y of every
       frame, T being the tile's height)
   * - ``events.hex``
     - the number of events N in 16 digits, then N 64-bit event words in
       the order the block sends them (in ``tall`` only those from the
       centre line in ``exact.hex`` on)
   * - ``zones.hex``
     - the coefficient store after the last frame, ten words for each of the
       32 zones in zone order, taps from ``TAPS`` on reading 0
   * - ``taps.hex``
     - ``TAPS`` of the case
   * - ``README``
     - the generator's line, the pixel rate at which the event queue never
       drops, and what the case is built to show
   * - ``adaptation.txt``, ``setc.hex``
     - only in the cases of those names: the column, line and expected
       adaptation distance, and the ``SIG0_A`` word of a set that is written
       but never applied
   * - ``digests.hex``
     - only in ``tall``: one line for each centre line of frame 0, with the
       number of its events in four digits and the digest d of its event
       words in sixteen. d starts at 0 and takes each word w in link order
       as d = d * 0x100000001b3 + w, modulo 2^64.
   * - ``exact.hex``, ``counts.hex``
     - only in ``tall``: the first centre line of ``events.hex``, and
       ``EVENT_COUNT``, ``DROP_COUNT`` and ``FRAME_COUNT`` after the flush
       frame

The set of frame 0 is always applied before the frame. The last frame of
every case is a flush frame of two lines, which raises no event and pushes
the previous frame's last windows out. A run against the block programs the
set of each frame over AHB-Lite (``CTRL.APPLY`` in the vertical blanking when
its flag is set, ``ZONE_CTRL.RESET`` in the previous frame after its first
pixel is accepted when its zone reset word is 0), drives each line as 512 valid pixels with ``pix_sol`` on
the first and ``pix_sof`` on the first of the frame, at the rate the
``README`` gives or slower, and compares every event taken on the link with
``events.hex`` in order. After the flush frame the coefficients read back
through ``ZONE_SEL`` and ``CTRL.ZONE_READ`` can be compared with
``zones.hex``, and a snapshot must then give N events, no drop and the
number of frames.

The block's testbench takes ``+test=NAME`` to choose a run and
``+period_ns=P`` for the pixel clock period (8.333 by default). The cases
and the runs that read them are:

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Case
     - Runs
     - What it checks
   * - ``workload``
     - workload
     - speckle frames with defects at one pixel a cycle in 533-cycle lines;
       every event matches and none is dropped (throughput)
   * - ``adaptation``
     - adaptation
     - a step in zone 6 at column 100 of line 2; the first event after it
       gives the adaptation distance of five pixels
   * - ``perframe``
     - perframe
     - a different set for each frame; the tail of each frame is scored
       with its own set and not the next one
   * - ``registers``
     - registers
     - sets A and B applied across a frame start, and set C written after
       the last apply (``setc.hex``), which must never be used
   * - ``applytiming``
     - applytiming
     - a new set for each frame, applied at many offsets after the previous
       frame's first pixel, with zone resets before two frames
   * - ``detector``
     - detector, registers, resets, postreset
     - a flat region from column 400 whose zero residuals raise both
       events, and a frame with ``THRESH`` 0 and a zero predictor whose
       residuals are random on lines 0 to 3 and zero from line 4 on, which
       checks the noise where the column sums let the first lines go; it is
       replayed after each reset
   * - ``backpressure``
     - backpressure
     - ``evt_ready`` held low until the queue drops, then random; the drop
       count and the transferred events are checked
   * - ``zones``
     - zones, resets
     - a new ``ZONE_INIT`` with a zone reset before frame 1, and the stored
       coefficients read back after the flush frame
   * - ``saturation``
     - saturation
     - coefficients driven against both bounds; ``zones.hex`` holds
       coefficients at the bounds
   * - ``oddlines``
     - oddlines
     - a 300-pixel and a 700-pixel line in mid-frame at ``THRESH`` 0
       (``lines.hex`` gives every line's length); the events before the
       short line and those of the recovery frame after a zone reset are
       exact, the others are checked by their tags and the counters
   * - ``zones``
     - ratios
     - replayed with ``hclk`` at twelve ``pix_clk`` periods and at a quarter
       of one, four phases each, with an APPLY, a zone reset, a snapshot and
       zone reads in mid-frame
   * - ``evenline``
     - ``make block-evenline``, a bench of its own
     - a 301-pixel line in mid-frame, so that the line ends on an even
       column, then a frame without a zone reset and a recovery frame with
       one, all three at ``THRESH`` 0; the events before the short line and
       every event of the recovery frame are exact, the others are checked by
       their tags and the counters, once with ``evt_ready`` high and once
       with it low from the short line into the next frame
   * - ``tall``
     - ``make block-tall``, a bench of its own
     - a frame of 4,104 lines at one pixel a cycle with no gap, in which
       the line tag wraps to 0 at line 4,096 and signature 1 fires in nearly
       every window. The count and digest of every centre line's events,
       the events of centre lines 4,088 to 4,101 word by word, the counters
       and the coefficient store are compared with the model
   * - none
     - ``make block-mbist-abort``, a bench of its own
     - memory tests aborted by a low of ``mbist_start`` from cycle 600 to
       1,000 of the test (in element 1) and by lows of three cycles in the
       entry guard and in element 3, each followed by a rise while ``BUSY``
       is high. ``BUSY`` must fall within the element in progress and the
       exit guard, and neither ``mbist_done`` nor a new test may follow
       within 12,000 cycles. Pixels stay blocked until the pixel reset, and
       whole tests after an abort and after the reset take 9,313 cycles

Known limits
============

* The memory test leaves the bits that the function does not read, the
  functional paths into the SRAMs and ``DOUT`` held through a write with
  ``REN`` low untested (`Memory test`_).
* The block's fill is timed as grounded metal, which overstates the
  coupling of floating fill, and the GDS carries it as drawn metal, not on
  the kit's filler datatype (`Fill`_).
* The workload power is given in two readings of the Liberty that differ by
  6.45 mW at 120 MHz and 8.04 mW at 150 MHz (`Workload power`_).
* The feed plan and the block's drop under `Power`_ were analysed with ideal
  sources at the feed points. The chip's grid, TopVia2 and the pads, and
  current density, were not analysed.
* A fabric reset during an open command needs the ``pix_clk`` period to be at
  most the ``hclk`` period less the grade's crossing bound, 8.333, 6.667 or
  6.25 ns (`Clocks and resets`_).
* The edge at which a zone read that waits across an ``hresetn`` edge starts
  is not specified, and the testbench accepts either selection.
* Lines that are not 512 pixels give undefined scores until the frame start
  at which a zone reset acts after a full line (interface, Pixel input).
* Spare flip-flops do not exist, so a change that needs a register cannot
  be made on metal.
* The SDC views were not read in flat timing of a chip. Their one-corner
  timing reads port slacks up to 56 ps higher than the project's
  constraints on the release 1.2 layout (scan shift, slow corner, hold) and
  19 ps in the functional modes, from the reconvergence credit of another
  reference register (`Hand-off views`_).

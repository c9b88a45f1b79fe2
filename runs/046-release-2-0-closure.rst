Run 046: closure of release 2.0, its views and record
=====================================================

The layout of run 045 is release 2.0's closed layout. The flow was run again
at commit c213625 from the content stamps of its stages. Only the three repair
rounds ran again, because the clock report script is newer in a fresh
checkout than their databases, and they changed nothing. The final DEF and GDS
are byte for byte those that run 045 judged (SHA-256 a76c532c... and
8306283e...). The hand-off views were written from it, and both configurations
ran side by side with ``--record``, on six cores each, while the project's own
steps ran on a core of their own. The whole run took 37.5 minutes::

   PASS  drc          3 of 3 items passed, 1727 s
   PASS  faults       26 of 26 items passed, 518 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS reindeer_det: 31 passed; not applicable: frozen, levels, record
   PASS  drc          3 of 3 items passed, 1726 s
   PASS  faults       26 of 26 items passed, 517 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS reindeer_det_150: 31 passed; not applicable: frozen, levels, record

Nothing is pending. The locked limits of both grades now hold the frozen
outline as their die-area goal, so the 150 MHz goal that held release 1.5's
die is gone with its row, and the rows for the rebuilt views, the view-sum
fault and the record were dropped once the views and figures were committed.

Hot bands and detailed routing
------------------------------

The congestion map of the placed design (``make congestion-picture``, run
044) has no overflow. It is hottest along the south side of the CF stack and
at its east end, where the nets between the predictor and the logic below it
turn round the stack, and at the west end of the RL1 and CS stack. ``make
route-bands`` runs the detailed route of the route stage again from its
database with the same thread count, which gives the same passes (267, 32,
13, 6, 5 and 0 markers), and places the markers that the router reports
after each pass from the second on in two bands. The bands reach 150 um into
the logic and 100 um over the macros: the CF east end is 754.6 to 1,004.6 um
in x and 834.4 to 1,253.1 um in y, the RL1 and CS west end 878.2 to 1,128.2
um and 230.1 to 552.7 um.

.. list-table::
   :header-rows: 1

   * - After pass
     - All markers
     - CF east end
     - RL1/CS west end
     - Rest of the block
   * - 1 (route log only)
     - 267: Metal2 235 (spacing 98, non-sufficient metal 56, short 81),
       Metal3 8, Metal4 9, Metal5 15
     - not reported
     - not reported
     - not reported
   * - 2
     - 32
     - 1 (Metal2 spacing)
     - 4 (Metal2 same net, Metal5 spacing and two shorts)
     - 27 (Metal2 19, Metal3 1, Metal5 7)
   * - 3
     - 13
     - 0
     - 1 (Metal5 spacing)
     - 12
   * - 4
     - 6
     - 0
     - 1 (Metal5 short)
     - 5
   * - 5
     - 5
     - 0
     - 1 (Metal5 short)
     - 4
   * - 6
     - 0
     - 0
     - 0
     - 0

The router does not report the markers of its first pass, so their places are
not known. The bands hold 5 of the 32 markers after the second pass, and the
last ones to go lay at the west end of the RL1 and CS stack, on Metal5 beside
the macros' straps.

Of the 3,179 two-pin signal nets of 20 um or more on the final routes, 50 are
longer than 1.5 times the half perimeter of their pins and by more than 20
um. By the band that their route's bounding box reaches into, 15 turn round
the CF east end, 4 round the RL1 and CS west end and 31 elsewhere, such as
``net5331``, which crosses the CF stack at x = 455 to 470 um and whose route
stays west of the CF east end band. The longest cross a macro stack between
their pins: ``net3814`` (a repair buffer at 1,708, 204 um, below CS, to an XOR
at 1,469, 575 um, above it) runs 1,162 um longer than the straight path
round the RL1 and CS west end, and ``net4097`` (to
``u_noise_estimator.n1_old_square[0]``) 1,083 um. The mean ratio is 1.116 for
the nets through the CF east end, 1.082 through the RL1 and CS west end and
1.015 elsewhere. Nets that cross a macro stack and turn round its end make
the two bands hot. No detour lies on a worst path at sign-off, which are the
``pix_sof`` input at 120 MHz and the predictor's E0 to E1 stage at 150 MHz.

Violations by class before and after repair
-------------------------------------------

The post-route repair runs in two places. The recovery stage after detailed
routing found the hold slack at +0.032 ns at the fast corner
(``u_noise_estimator.u_cs.u_macro/A_BIST_BM[31]``) and raised it with 10
resized cells and 43 buffers to +0.085 ns. Its sizing recovery was taken back (1,376 cells resized, then undone, since it
cost setup slack). The detailed route of the touched nets left 14 Metal2
markers after its first pass and none at its end. The three repair rounds
after the fill then found every class within its target, so each round kept
the database as it was:

.. list-table::
   :header-rows: 1

   * - Class, router's extraction with fill
     - Target
     - Worst before
     - Below target before
     - Worst after
     - Below target after
   * - setup, slow corner, 150 MHz
     - 0.070 ns
     - +0.323 ns
     - 0
     - +0.323 ns
     - 0
   * - hold, fast corner
     - 0.035 ns
     - +0.091 ns
     - 0
     - +0.091 ns
     - 0
   * - slew
     - limit
     - 0.266 ns margin
     - 0
     - the same
     - 0
   * - capacitance
     - limit
     - 0.029 pF margin
     - 0
     - the same
     - 0
   * - fanout
     - limit
     - 0 loads margin
     - 0
     - the same
     - 0

Figures
-------

The figures equal run 045's, which judged the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 150 MHz
   * - Setup slack with the fill, worst path
     - +1.347 ns (``pix_sof`` input)
     - +0.409 ns (predictor E0 to E1)
   * - Setup slack without the fill (run 045)
     - +1.453 ns
     - +0.454 ns
   * - Hold slack with and without the fill, fast corner
     - +0.092, +0.087 ns
     - the same
   * - Output setup, recovery, removal (run 045)
     - +2.230, +2.865, +0.349 ns
     - +1.364, +1.249, +0.349 ns
   * - Scan shift setup and hold
     - +7.130, +0.092 ns
     - the same
   * - Power, workload, sign-off's reading (goal)
     - 60.52 mW (68.0)
     - 75.46 mW (85.0)
   * - Power with the counted SRAM clock energy (``make sram-power-check``)
     - 65.33 mW
     - 81.46 mW
   * - Static drop over every strap
     - 0.082% (0.98 mV)
     - 0.102% (1.22 mV)
   * - Memory test power (``make mbist-power``), feed-plan drop VDD and VSS
     - 32.90 mW; 1.49, 1.40 mV
     - 41.02 mW; 1.87, 1.75 mV
   * - Coverage, lines and branches
     - 99.56%, 99.15%
     - the same bench
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - the same draw
   * - DRC with the extra rules
     - 0 markers, 1,727 s
     - 0 markers, 1,726 s

The clock report of the final layout gives a ``pix_clk`` register mean of
1.716 ns at the slow corner and SRAM leads of 0.676 ns (CF1) to 0.736 ns
(CS), all above the 0.40 ns floor. Run 045's table gave 1.767 ns and 0.670
to 0.783 ns, which are the figures that run 044 gives for its layout before
the RTL freeze.

Views and own steps
-------------------

The simulator recipes of ``make sram-power-check`` and ``make random-start``
changed the tools include, which the tree stage reads, so the flow ran again
from the tree stage at commit cefd566. The final DEF and GDS kept their sums,
and the views were written again with that commit in their headers.

``make views`` wrote the abstract, the Liberty of each corner in a session of
its own, the netlist, the SDC of each mode and the sums of the GDS and SPEF,
and ``make view-update`` copied them to views/. ``make pin-check`` found the
abstract's 188 signal pins as in flow/pins.txt.

Of the own steps, ``view-checks`` failed in the run, and the rest passed.
Its Liberty check found the slow model's setup arcs of ``hsel``, ``hready``
and ``htrans[1]`` (falling) up to 13.1 ps above timing, against its 10 ps
bound. The check had set every input to the same transition, but the model is
characterized with each input's setup taken while every other input has its
transition limit, and its hold while the others have none. Measured that way
in the check's session, ``hsel`` reads 0.72668 ns with the others at no
transition and 0.73998 ns with them at 2.507 ns, and the model holds 0.73995
ns, because the three inputs meet in one NAND3 whose output slew takes the
worst of them. The check now measures each input in that setting. It then
passes at both corners (worst of 2,142 arc values +8.5 ps at the slow corner,
an output arc, and -4.3 ps at the fast one), ``make view-faults`` still
rejects each faulted view, and ``make view-checks`` passes.

``make place-report`` read the derates from the top SDC only, which sources
the shared constraints, so it stopped on both grades. It now follows the
sourced files, writes a summary for each grade (pix_clk WNS +1.397 ns at
8.333 ns and +0.384 ns at 6.667 ns on the 2.0 placement, ideal clocks) and
stops on an SDC without derates. It joined the own steps of ``make
signoff``, with ``sram-power-check``.

SRAM power account
------------------

A probe beside the testbench counted each macro's clock edges by the state
of MEN, WEN and REN on the workload, in release 1.5 (a34f57a) and in this
release, and ``make sram-power-account`` charged them at the typical
Liberty's clock pin energies (specification, SRAM power). A 2P line memory
makes 1.00 read, 1.00 write and 0.11 deselected edges a pixel, a 1P 256x64
one 0.50, 0.50 and 0.05. The counted saving of the four line memories is
9.93 mW at 120 MHz and 12.40 mW at 150 MHz, as the plan estimated (9.93 and
12.39 mW at the run's pixel rate), so no term of the estimate was wrong. The
sign-off's 13.53 and 16.89 mW come from its power check, which weights each
clock pin state by the product of the enable duties: with REN the complement
of WEN it reads each 2.0 line memory at 44.4 pJ an edge in place of the
counted 53.7 pJ (+4.54 and +5.67 mW), and 0.94 and 1.18 mW more on the 64-bit
ports' other pins give some back. Its terms reproduce the sign-off's
internal power of all 28 macro instances (7 macros, 2 releases, 2 grades)
within 0.0001 mW. ``make sram-power-check`` holds the workload power with the
counted clock energy to the goals::

   grade    sign-off  SRAM clock, s-o  SRAM clock, counted  corrected  goal  verdict
   120 MHz     60.52            22.94                27.75      65.33  68.0  met
   150 MHz     75.46            28.64                34.64      81.46  85.0  met

and failed with a goal of 64 mW. The power check passes, so the weighting
cannot stand in a pending row. It is listed in the README with this step as
its stand-in.

Random starts
-------------

All twelve runs of the testbench ran from random two-state starts of the RTL
for seeds 1 to 8. Seeds 1, 2, 5, 7 and 8 fail 8, 10, 10, 10 and 10 runs, and
they are exactly the seeds whose pixel reset synchronizer starts its second
stage at 0, so that the testbench's reset gives ``pix_rst_n_sync`` no falling
edge. With only the synchronizer's two stages forced high at time 0, all 96
runs pass. A waveform compare against the forced start and single-flop
starts named the flop behind each first testbench error:

.. list-table::
   :header-rows: 1

   * - Seed
     - Flop
     - Gate
     - Start value
     - First error
   * - 1
     - ``u_pixel_input.frame_count_upper``, ``u_event_queue.drop_count``
     - ``u_frame_upper_gate``, ``u_drop_gate``
     - 0xde1b, 0x6bb2406f
     - snapshot frame and drop counts
   * - 2
     - ``u_noise_estimator.u_sqrt.step[6].live_out``
     - ``step[6].stage.u_gate``
     - 1
     - spurious event at 1,821.0 ns
   * - 5, 7, 8
     - ``u_detector.c1_push0``
     - ``u_detector.u_gate_c1``
     - 1
     - spurious event at 1,787.6 ns

Every such flop has an asynchronous reset whose branch is correct, so no RTL
change followed. The simulator's random start reaches the kit's flop models
in the routed netlist (3,213 zeros and 3,119 ones over the 6,212 scan flops
and 120 gate latches for seed 1), and there the flops that fail the RTL read
0 before any clock edge, because the model clears on any input event while
RESET_B is low. The netlist passed adaptation for seeds 1 to 8, saturation
for 3, 9, 10 and 11, detector and backpressure for 9, workload for 1, 5 and
9 and mbist for 9 and 10, with its synchronizer starting low in seeds 3, 9,
10 and 11. ``make random-start`` runs the RTL and the netlist and passed
(88 runs, 204 s on two cores); on a netlist copy with RESET_B of
``c1_push0`` tied high it failed for six seeds with the RTL's spurious event.

Fill checks on the 2.0 layout
-----------------------------

``make activ-fill-drc`` (Activ:filler table 62 s, whole deck on the fill
layers 314 s), ``make filler-gds fill-rules-drc`` (Metaln and TopMetal1
filler tables 47 s, whole deck 366 s) and ``make fill-markers-drc`` (39 s)
found no marker. ``make mutant-proof`` proved the Booth survivor (28 in this
draw) equal at its module in both directions.

Not run or not checked
----------------------

* The places of the first routing pass's 267 markers, which the router does
  not report.
* The memory test's power reading rests on the same weighting of the SRAM
  clock pin states as the workload's, which ``make sram-power-account``
  found to read the 1P line memories low in the function. The test was not
  counted that way.
* The release bars (``--release``) and a fresh clone follow in the release
  sign-off.

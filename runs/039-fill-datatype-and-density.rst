Run 039: fill on the filler datatype, Metal3 density and the metal ECO with fill
================================================================================

Three findings on the fill of release 1.4 were worked on the working tree of
c3c95c2, on one core, with copies of the release 1.4 layout. build/pnr holds
its stage databases. build/pnr-fill (a Metal3 trial) and build/pnr-check
(the final scripts) were started from its ``9_route.odb`` and run through
``make gds``.

Fill datatype
-------------

The GDS of release 1.4 carries the metal and TopMetal1 fill as drawn metal
(x/0), so the kit's filler rules never judged it and the 238,025 pieces
reach the mask shop as floating wires. flow/stream.py now writes a copy of
the DEF in which the wiring of ``FILL`` becomes DEF fill, and the kit's map
puts DEF fill on datatype 22. KLayout reads DEF fill into a cell of its own
(``reindeer_det_DEF_FILL``), which the stream flattens into the top cell so
that the Activ fill, which keeps off every instance outline, still sees the
die. The database and the routed DEF keep the special wiring that the
extraction sees. The stream stops unless every fill rectangle arrives on its
filler layer. It failed so before the flattening was added::

   stream: FAIL, 45531 fill rectangles on Metal1 in the DEF, 0 shapes on 8/22

and on a DEF copy with one fill wire made diagonal::

   stream: FAIL, diagonal wiring of net FILL: NEW Metal1 5000 + SHAPE DRCFILL ( 9085 1085 ) ( 9585 6085 )

Streamed so, the release 1.4 DEF gives in 10 s a GDS whose x/0 and x/22 shapes
of the top cell, taken together, equal the x/0 shapes of the release GDS on
Metal1 to TopMetal2, with no area in the XOR and no overlap between the two
datatypes.

The filler rules of the metals sit in two places. MFil.a2, MFil.c, TM1Fil.a1
and TM1Fil.c are the main deck's Metaln:filler and TopMetal1:filler tables.
M1Fil.a1 to M5Fil.d and TM1Fil.a, b and d are extra rules
(sg13g2_maximal.drc), which read only the filler layers and TRANS (26/0).
``make fill-rules-drc`` runs the two tables on the whole GDS and the whole
deck, extra rules included, on a copy that keeps 8/22, 10/22, 30/22, 50/22,
67/22, 126/22 and 26/0, and fails on any marker or on a run that did not
finish. ``make fill-rules-fault`` builds a small GDS with one fault for each
of M1Fil.a2, M2Fil.b, M3Fil.a1, M4Fil.c, M5Fil.d, TM1Fil.a, TM1Fil.b and
TM1Fil.c and passes only if the target fails with a marker of each (43 s).

.. list-table::
   :header-rows: 1

   * - GDS
     - Metaln:filler, TopMetal1:filler
     - Whole deck on the filler layers
     - Markers
   * - release 1.4, restreamed
     - 104 s
     - 608 s (main 318 s, extra 280 s), with other work on the core
     - 0 in every rule
   * - trial with Metal3 at 0.6 um (below)
     - 89 s
     - 347 s
     - 0 in every rule
   * - metal ECO trial (below)
     - 96 s
     - 327 s
     - 0 in every rule

No filler rule failed, so the fill itself was not changed for them. The
density deck reads x/0 and x/22 of every metal together. ``make density`` on
the restreamed release 1.4 GDS (288 s for the deck) gives every figure of
run 032 to the second decimal, Metal3 38.30% over the die and 25.46% in its
worst window.

Metal3 density
--------------

The worst Metal2, Metal3 and Metal4 windows are all (400, 400) to (1200,
1200) um. Four dense 100 um tiles of that window, between x 400 and 900 um
and y 500 and 900 um, were measured with KLayout region operations on the
release 1.4 GDS and on the clock nets (``USE CLOCK``) of its DEF, with
scripts that stay outside the repository:

.. list-table::
   :header-rows: 1

   * - Metal3 in the dense tiles
     - Share of area
   * - drawn metal
     - 11.55%
   * - fill
     - 8.44%
   * - further than 0.8 um from drawn Metal3
     - 24 to 26% a tile
   * - inside the 2 um keep-outs round clock wires on Metal2 to Metal4
     - 29.16% (the clock wires themselves 0.39 to 0.66% a layer)
   * - free of both, and wide enough for a 1 um square
     - 15.18%
   * - of that, 0.5 um clear of the fill and wide enough for a 1 um square
     - 1.57% (0.18% for a 2 x 1 um strip)

The lattice therefore leaves little behind, and a finer one could add at
most about 0.7 points there. The room is taken by the 0.8 um space to Metal3
wires and by the clock keep-outs. With the space at 0.6 um, the value that
Metal2 already has, the room for a 1 um square grows to 20.83%. Keeping 2 um
from clock wires on their own layer but 1 um on the layers next to them
would give 17.43%, an estimated 1.3 points of fill at the present ratio of
fill to room, which is too little alone and adds capacitance to the clock
tree, so it was not tried.

Metal3 at 0.6 um was tried in build/pnr-fill. The fill stage grew the Metal3
fill from 38,627 to 44,726 shapes (503,154 to 546,910 um2) and left the
other layers as they were. The first repair round then closed setup at
+0.0675 ns against its 0.07 ns target, one endpoint short, and stopped the
flow::

   setup        ns          -0.1162      -0.2616      17       0.0675       0.0000       1
   result: FAIL, setup below target

To see where the rounds would end, flow/eco.tcl was changed for the trial so
that a round short of its target handed its layout to the next one, and
only the last had to meet every target. That change was withdrawn, because
the sign-off's fault ``eco_unreachable_target`` requires a round that misses
its target to fail and save nothing. With it the trial ran through:

.. list-table::
   :header-rows: 1

   * - Round
     - Release 1.4
     - Metal3 fill at 0.6 um
   * - 1
     - -0.110 to +0.074 ns, 20 cells sized up
     - -0.116 to +0.0675 ns, 21 cells sized up, 56 nets routed again,
       4,231 fill shapes off and 4,034 drawn again
   * - 2
     - nothing to repair
     - +0.0667 to +0.0762 ns, one NAND2 sized up, 3 nets, 88 and 74 fill
       shapes
   * - 3
     - nothing to repair
     - nothing to repair (+0.0764 ns)

The hold slack stayed at +0.084 ns, and the clock report of every round
showed the 2P clock pins ahead of the register mean by 0.987 to 1.016 ns, as
before. ``make gds`` from ``9_route.odb`` took 4 min 36 s on one core.
``make density`` on the trial's GDS (the deck 335 s, in all 6 min 41 s):

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.4, die
     - Worst window
     - Trial, die
     - Worst window
   * - Activ
     - 38.67%
     - 36.36%
     - 38.67%
     - 36.36%
   * - Metal1
     - 39.67%
     - 36.99%
     - 39.67%
     - 36.99%
   * - Metal2
     - 38.45%
     - 27.33%
     - 38.45%
     - 27.35%
   * - Metal3
     - 38.30%
     - 25.46%
     - 40.00%
     - 27.85%
   * - Metal4
     - 40.39%
     - 28.06%
     - 40.39%
     - 28.06%
   * - Metal5
     - 40.25%
     - 28.25%
     - 40.25%
     - 28.26%
   * - TopMetal1
     - 36.14%
     - -
     - 36.14%
     - -

The 0.6 um space reaches 27% only at the price of the first round's target,
so flow/fill.json keeps 0.8 um and Metal3 keeps its margin of 0.46 points.
Reaching 27% needs either a looser setup target in the first round or more
room beside the clock wires, and both are timing decisions.

The kit's main deck (``run_drc.py --no_density --disable_extra_rules``) on the
trial's GDS took 1,430 s on one core. Its only markers are 16
``metal1_pin_Offgrid`` in the kit's 1P SRAM cell ``RM_IHPSG13_1P_BLDRV``
(four in each of its four placements), the markers that run 034 counted flat
inside the SRAM outlines. Outside the SRAMs there is none.

The sign-off's slack and LVS checks of the 150 MHz grade on the trial
(``signoff run signoff/reindeer_det_150.toml -D pnr=build/pnr-fill --only
slack,lvs -j 1``, 9 min 33 s) passed slack at +0.120 ns setup and +0.084 ns
hold, and failed LVS on the fill's datatype::

   FAIL  lvs          10 of 11 items passed, 506 s
           fail gds/wires: 244134 shapes of the database are missing from the GDS: Metal1 at (979.46, 8.09), ...
   PASS  slack        36 of 36 items passed, 572 s

The sign-off compares the database's wiring with the drawn layers of the GDS,
and the fill is special wiring in the database. Run 031 showed that the
extraction sees fill only in that form, so fill on x/22 and this LVS item
cannot both hold as they stand. The stream change is left in place for that
decision.

Metal ECO with fill
-------------------

flow/eco_metal.tcl now takes the fill off the pin box of every touched net,
2 um wider, on Metal1 to Metal5, and fills that area again after routing.
The clearing and refill are procedures of flow/fill_procs.tcl that the
repair rounds call too. build/pnr-check, run with the final scripts from
``9_route.odb`` (3 min 40 s), gave a final DEF and netlist equal byte for
byte to those of release 1.4, with the same 20 cells sized in the first
round and 3,948 fill shapes taken off and 3,727 drawn again, and a GDS equal
to the restreamed release GDS above. tests/eco/trial.change is a trial with no intended
function that names only ports and registers: ``evt_data[5]`` inverted at
its port, and ``u_ahb_regs.sel_id`` loading ``~(~sel_ctrl & sel_drop_count)``.
On the release 1.4 layout (``make eco-metal ECO_START=build/pnr
ECO_DIR=build/pnr-metal-eco ECO_CHANGE=tests/eco/trial.change``):

::

   invert0      inv    spare_47_inv1      cluster 47  at 1887.36 723.87 um, output net evt_data[5]
   trial_n      inv    spare_71_inv0      cluster 71  at 980.64 1109.43 um, output net eco_trial_n
   trial_sel    nand2  spare_71_nand20    cluster 71  at 984.48 1109.43 um, output net eco_trial_sel
   nets rerouted: 9
   fill shapes removed: 589
   fill shapes added: 525
   routing markers: 0
   antenna violations: 0
   cells added, removed or moved: 0

The run took 29 s. The main deck's metal and via tables (metal1, metaln,
via1, vian, topvia1, topmetal1, metalnfiller, topmetal1filler, 60 rules) on
its GDS found no marker in 285 s.

The mask comparison against the GDS of build/pnr-check, the release 1.4 DEF
streamed by the same flow/stream.py::


   layer    name           kind   first only second only     area um2
   8/0      Metal1.drawing metal           2           4        0.365
   8/22     Metal1.filler  metal         121         107     1106.000
   10/0     Metal2.drawing metal          25          53       59.472
   10/22    Metal2.filler  metal         102          93     1166.000
   19/0     Via1.drawing   via             2           4        0.217
   29/0     Via2.drawing   via             9          23        1.155
   30/0     Metal3.drawing metal          18          51       37.975
   30/22    Metal3.filler  metal         118          92     1471.000
   49/0     Via3.drawing   via             0           6        0.217
   50/0     Metal4.drawing metal           0          12       19.530
   50/22    Metal4.filler  metal          63          61     1002.000
   66/0     Via4.drawing   via             0           2        0.072
   67/0     Metal5.drawing metal           0           3       13.692
   67/22    Metal5.filler  metal         185         172     5027.000
   compare_masks: pass, metal and via layers differ: ...

No base layer and no TopMetal1 changed. An earlier run of the trial, made
while Metal3 fill kept 0.6 um, removed the same 589 shapes and drew 553, with
the same result in the same checks.

Not checked
-----------

The whole sign-off was not run on either layout, nor the kit's extra rules
on a whole GDS, nor ``make fill-frame``, ``make fill-extraction`` or ``make
fill-cost``. The fill keeps its form in the database, so the extraction's
view of it is that of run 031, but the added Metal3 fill was not measured
there. The ECO trial has no intended function, so equivalence, simulation
and the sign-off's timing were not run on it, and only the main deck's metal
and via tables judged its GDS. The release 1.5 layout does not exist yet, and
the trial names (``evt_data[5]``, the ``u_ahb_regs`` select registers) must be
found again in its netlist before the file is run on it.

Run 031: does the sign-off's extraction see fill in the database?
================================================================

Before the fill stage was written, the same routed layout was extracted with
and without metal fill in the database. The extraction was the sign-off's
own: OpenROAD reads the LEFs and the DEF, sets the sign-off's cut
resistances and extracts with the kit's OpenRCX rules (one process corner),
as ``scripts/fill_extraction.tcl`` does. The first trial ran on the routed
layout of the flow from synthesis on the release 1.3 RTL (run 028), filled
by OpenROAD's ``density_fill`` with the flow platform's sparse rules.

.. list-table::
   :header-rows: 1

   * - Form of the fill in the database
     - Nets with more capacitance
     - Added to those nets
     - Seen
   * - Fill objects (DEF ``FILLS``), as ``density_fill`` writes them
     - 0 (net capacitances and coupling count equal)
     - none
     - no
   * - Special wiring (``SPECIALNETS``, ``SHAPE FILLWIRE``) of a pinless
       net with ``USE GROUND``
     - 16,169 of 41,447
     - 6.45% (5.43% of all net capacitance)
     - yes
   * - The same shapes as special wiring of VSS
     - 16,169
     - 6.45%
     - yes
   * - Regular wiring (``NETS``) of a pinless ground net
     - 0
     - none
     - no
   * - Regular wiring of a pinless signal net
     - the extraction stopped (abort in ``odb::tmg_conn``)
     - -
     - no

The first form was not seen, so others were tried. Special wiring of a
ground net is seen. VSS itself cannot carry floating fill, because the grid
check holds VSS to one piece.

The sign-off was then run on copies of the routed layout with each usable
form (``signoff run ... -D pnr=... --only placement,grid,routing,parasitics,lvs,drc``,
with the kit's extra rules):

.. list-table::
   :header-rows: 1

   * - Check
     - ``SHAPE FILLWIRE``
     - ``SHAPE DRCFILL``
   * - grid, parasitics, LVS
     - pass
     - pass
   * - routing
     - fail on ``top_supply_layer`` only, because the trial's fill reached
       TopMetal2
     - pass
   * - DRC, main and extra rules
     - pass (1,113 s)
     - pass (1,568 s)
   * - placement
     - fail, ``check_placement: blocked layers (2535)``
     - pass

``check_placement`` takes special wiring on Metal1 or Metal2 over a standard
cell as a blockage of that cell, with ``FILLWIRE`` and ``FOLLOWPIN`` shapes
and on VSS alike. With Metal1 and Metal2 fill kept off every cell but the
fillers, Metal2 reached 35.4% over the die and 24.2% in the window from
(400, 400) to (1200, 1200) um, under the 25% of M2Fil.h. Shapes of type
``DRCFILL`` are not taken as blockages, so the release writes its fill as
special wiring of the net ``FILL`` with ``USE GROUND`` and ``SHAPE DRCFILL``
(flow/fill_procs.tcl). The GDS stream puts it on the metal layers' drawing
datatype, where the kit's main and extra rules judge it as drawn metal.

The branch taken is the first of the plan: the sign-off's extraction sees the
block's fill, so both grades are timed with it.

Release layout
--------------

``make fill-extraction`` on the routed and filled layout of the release
(``build/pnr/10_fill.def``, sources of 30d4527, 64 s for nine extractions)
gives, for the nets beside fill:

::

    case                 nets    before fF     after fF    added  largest additions
    no fill             41523     330836.5
    objects                 0          0.0          0.0        -  none
    wires               21753     294008.5     318679.9    8.39%  net5726 +66.08, net3638 +50.65, test_mode +44.82
    Metal1               4591     120292.1     122081.1    1.49%  net3529 +6.39, net3527 +5.70, net4288 +5.44
    Metal2               9229     201527.6     204959.4    1.70%  net3284 +7.85, net5787 +7.41, net7547 +7.22
    Metal3               8884     193023.0     196879.3    2.00%  net5726 +11.01, net6598 +10.86, net3638 +10.14
    Metal4              11785     212298.3     218677.7    3.00%  net5726 +17.14, net5787 +16.64, net3284 +14.90
    Metal5               5897     164642.4     168350.9    2.25%  net5726 +19.82, net3638 +14.75, test_mode +13.34
    TopMetal1            5320     176109.5     180235.8    2.34%  net5726 +13.66, net5759 +12.74, net3645 +11.84

Each row after ``wires`` keeps the fill of one layer only. Signals are routed
on Metal2 to Metal5, so the nets beside Metal1 and TopMetal1 fill are those
that pass over or under it. The same layout extracted as the database's fill
objects adds nothing.

The extraction takes the fill as grounded, so it overstates the coupling of
floating fill. Nothing here measured fill with an extractor that reads the
GDS.

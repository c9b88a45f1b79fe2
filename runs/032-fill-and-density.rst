Run 032: the block's fill and its density
=========================================

The fill stage (flow/fill.tcl) ran on the routed layout of the flow from
synthesis at commit 30d4527. OpenROAD's ``density_fill`` places the metal
fill with the project's rules (flow/fill.json) from three shifted lattice
corners, and each pass is moved at once into special wiring of the net
``FILL``. Wider keep-outs are drawn for it as a temporary net: 2 um round
clock wires on their own layer and the layers above and below, 2 um round
the block's pins, the SRAM outlines on Metal1 to Metal4, and a ring at the
die edge. The stage took 3.8 s. After the repair rounds of run 033 the
final layout holds:

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill shapes
     - Distance to other metal (um)
   * - Metal1
     - 45,531
     - 0.8
   * - Metal2
     - 48,326
     - 0.6
   * - Metal3
     - 38,592
     - 0.8
   * - Metal4
     - 40,524
     - 0.8
   * - Metal5
     - 51,890
     - 1.5
   * - TopMetal1
     - 13,162
     - 3.0

The GDS stage streams the DEF, adds the Activ fill (scripts/fill_activ.py,
7,652 shapes, 138,097 um2, 42 s on four processes and 54 s in one, with the
same bytes; the flow now runs it in one process, since a worker of the pool
died once in a release run and left the pool waiting)
and the no-fill markers of run 034. The Activ fill keeps off every instance
outline, 0.42 um from Activ, 1.1 um from GatPoly and Cont, 1.0 um from
NWell, nBuLay and TRANS, 1.5 um from PWell:block, and 0.5 um from the die
edge.

The first fill kept Metal1 and Metal2 off every standard cell, because the
placement check takes ``FILLWIRE`` wiring there for a blockage. Metal2 then
reached 35.37% over the die and 24.17% in the window from (400, 400) to
(1200, 1200) um, under M2Fil.h. With the shape type ``DRCFILL`` (run 031)
Metal2 fill may lie over cells, and Metal2 rose to 38.45%.

Density
-------

``make density`` runs the kit's density deck (``run_drc.py
--density_only``, 172 s on four threads) and measures every 800 um window
at the deck's 400 um steps with KLayout, since the deck prints only the
whole-die figures and the windows that fail. On the final GDS::

    layer      density %  worst window %  rule                               markers  result
    Activ          38.67           36.36  35% to 55%, window 25% to 65%            0  passes
    GatPoly        21.70               -  at least 15%                             0  passes
    Metal1         39.67           36.99  35% to 60%, window 25% to 75%            0  passes
    Metal2         38.45           27.33  35% to 60%, window 25% to 75%            0  passes
    Metal3         38.30           25.46  35% to 60%, window 25% to 75%            0  passes
    Metal4         40.39           28.06  35% to 60%, window 25% to 75%            0  passes
    Metal5         40.25           28.25  35% to 60%, window 25% to 75%            0  passes
    TopMetal1      36.14               -  25% to 70%                               0  passes
    TopMetal2       0.00               -  25% to 70%                               1  chip's, not judged
    LBE             0.00               -  at most 20%                              0  passes
    density_report: every layer of the block within its rule

The measured figures differ from the deck's by at most 0.026 points. The
Activ margin is 3.67 points over the die and 11.36 points in its worst
window. Metal3 has the least margin, 0.46 points in the window from (400,
400) to (1200, 1200) um. The same target on the layout without its fill (the
DEF with ``FILL`` taken out, streamed without Activ fill) fails, as it must::

    Activ          33.31           32.66  35% to 55%, window 25% to 65%            1  fails
    Metal2         16.08           10.65  35% to 60%, window 25% to 75%           13  fails
    Metal5         12.25            7.89  35% to 60%, window 25% to 75%           13  fails
    TopMetal1       5.84               -  25% to 70%                               1  fails
    density_report: outside the rules: Activ, Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1

Fill rules
----------

``make activ-fill-drc`` ran the kit's Activ:filler table of the main deck on
the filled GDS (59 s) and the whole deck, extra rules included, on a copy
that keeps only the layers that the Activ:filler rules read (312 s): no
marker in either. The metal fill is drawn metal in the GDS, so the whole
sign-off's DRC judges it by the metal rules of the main and extra decks
(run 035). GatPoly gets no fill, and no rule asks for it.

Not checked: AFil.h and the other fill values that the tech file holds at
0.0, which no deck reads, and the layout rules document, which could not be
read here.

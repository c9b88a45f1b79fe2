Run 015: fill trial on a copy of the routed GDS
===============================================

The block carries no metal or active fill, and every metal and Activ of the
routed GDS is under the kit's minimum density (run 008), so the chip's fill
step must fill the block's area. This trial fills a copy of the routed GDS of
build/pnr (the layout of runs 005 and 010) with the kit's own fill generator,
runs the kit's density rules and its DRC on the filled copy, and bounds the
effect of the fill on timing. It ran on the working tree of 3422d5e with this
record's scripts, on four cores, with every file in build/fill and
build/fill-timing.

The generator fills only inside a seal ring, which the block has none of.
``scripts/fill_ring.py`` therefore adds an EdgeSeal ring just outside the die
to the copy, the generator (``filler.py`` of the kit, run in place with
``PDK=ihp-sg13g2`` and ``KLAYOUT_PATH`` at the kit's KLayout folder) fills
Activ and GatPoly, Metal1 to Metal5 and both top metals inside it at its
batch defaults, and the ring is removed again before any check. ``make
fill-gds`` took 8 min 47 s and 8.5 GB for the generator, and 12 min 36 s when
repeated while two DRC runs shared the same cores. Both runs gave files of the
same size (49,299,444 bytes).

Density
-------

``make fill-density`` runs the kit's ``run_drc.py --density_only`` on the
unfilled and the filled copy (4 to 7 minutes each) and compares them with
``scripts/fill_report.py``::

    layer       before %  after %  fill %  rule
    Activ          33.00    35.74    2.74  Min = 35.00%,  Max = 55.00%
    GatPoly        22.26    23.92    1.66  Min = 15.00%
    Metal1         25.98    29.35    3.37  Min = 35.00%,  Max = 60.00%
    Metal2         15.59    25.56    9.97  Min = 35.00%,  Max = 60.00%
    Metal3         18.60    26.72    8.12  Min = 35.00%,  Max = 60.00%
    Metal4         17.63    27.76   10.13  Min = 35.00%,  Max = 60.00%
    Metal5         11.61    23.31   11.70  Min = 35.00%,  Max = 60.00%
    TopMetal1       5.84    38.62   32.78  Min = 25.00%,  Max = 70.00%
    TopMetal2       0.00    47.14   47.14  Min = 25.00%,  Max = 70.00%
    fill_report: 41 density markers after the fill

The generator lifts Activ and both top metals above their minimums, and
GatPoly stays above its own, but Metal1 to Metal5 are left at 23% to 29%,
under the 35% of M1.j to M5.j. The
800 um window rules fail in 8 windows each on Metal2 to Metal4 and in 12 on
Metal5 (M2Fil.h to M5Fil.h, at least 25% with fill), and M1Fil.h, which
failed before, now passes. The unfilled copy gives the 56 markers of run 008,
so the density comparison was also seen to fail on a copy without fill.

The block has room for more. A scratch KLayout measurement on the filled copy
(not committed) found the area farther than 0.42 um (MFil.c) from any drawn
metal and at least 1 um wide to be 33% of the die on Metal1, 47% on Metal2,
44% on Metal3, 63% on Metal4 and 70% on Metal5. The generator's 1 um squares at
a 2.5 to 3 um pitch and 3.5 um squares at a 5 um pitch cover 16% to 21% of
that room on Metal2 to Metal5 and 10% on Metal1. Reaching 35% needs fill over
28% to 41% of the room, about twice the generator's coverage at its defaults
and nearly three times on Metal1.

DRC
---

``make fill-drc`` runs the kit's ``run_drc.py --mp 4 --no_density`` on both
copies and fails only on markers that the fill adds, because the unfilled GDS
already has markers of its own under the kit's default run. It compares each
rule's count with ``scripts/fill_report.py``. Here the filled copy ran with
``--mp 4`` and the unfilled copy, started by hand beforehand, with ``--mp 3``,
side by side on the same four cores::

    rule                         unfilled   filled
    M2.c1                               4        4
    metal1_pin_Offgrid               3072     3072
    fill_report: the fill adds no DRC marker (3076 markers in both copies)

The whole runs, the kit's extra rules (``sg13g2_maximal``, one process of
about 80 minutes) included, took 79 min 48 s on the unfilled copy and
82 min 38 s on the filled one, with the cores shared. The fill adds no
marker. Both kinds of marker lie inside the kit's SRAM layouts, which the
sign-off checks as black boxes. The 4 markers of M2.c1 are in the row decoder
cell RM_IHPSG13_2P_ROWDEC7 (at x 9.5 to 10.2 um, y 5.1 to 5.3 um of that
cell). The 3,072 off-grid markers are zero-length edges of Metal1 pin shapes
(8/2) of the 1P macros' bit-line drivers (RM_IHPSG13_1P_BLDRV), drawn 1 nm
off the 5 nm grid inside the cell and reported in the flattened top cell
(for example at x 808.129 um, y 1273.62 um, in CF2). The sign-off's DRC
reports neither, and the fill touches neither.

The comparison was seen to fail on a copy of the filled GDS with one 1 um
Metal2 fill square put 0.2 um from a Metal2 wire: the metal filler table
reported ``DRC markers added by the fill: 1 (M2Fil.c)``. It also stops when the two
copies ran different tables.

Timing
------

The routed block was timed by the router at each corner with parasitics
extracted by OpenROAD as for the hand-off views (slow 1.12 and fast 0.88 times
the nominal rules) and again with every ground and coupling capacitance
raised by a further 11.7%, the largest share that the fill adds to any of
Metal1 to Metal5. Raising the ground capacitance as well overstates the
effect of floating fill, so the result is a bound. ``make fill-timing`` took
1 min 43 s for its eight sessions.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack (ns), unfilled / filled
     - Hold slack (ns), unfilled / filled
   * - slow (1.08 V, 125 C)
     - +1.063 / +0.912
     - +0.204 / +0.245
   * - fast (1.32 V, -40 C)
     - +2.197 / +2.198
     - +0.053 / +0.065

The unfilled figures equal the sign-off's (run 005: +1.063 ns and +0.052 ns).
The worst setup path stays the CF1 read into ``u_predictor.zone_rd_data[0]``
and loses 151 ps. The worst hold stays the RL0 write data
(``u_residual_lines.u_rl0.u_macro/B_DIN[27]`` at the fast corner) and gains
12 ps.

Fill plan
---------

The chip's fill step fills the block's area with the rest of the die, after
the chip's TopMetal2 straps are drawn. For Activ, GatPoly and both top metals
the kit's generator at its defaults is enough (35.7%, 23.9%, 38.6% and 47.1%
over the block). For Metal1 to Metal5 it is not: the fill there must cover
about twice the area that the generator's defaults give (nearly three times
on Metal1), for example with
larger squares (up to the 5 um of MFil.a2) at a smaller spacing, or the block
must carry more metal of its own. Neither was tried here, so meeting M1.j to
M5.j and M2Fil.h to M5Fil.h over the block is open.

Timing allows for that fill. Raised by twice the measured share (23.4%) in the
same way, the slow setup slack falls to +0.767 ns and the fast hold slack rises
to +0.077 ns (``make fill-timing`` with that share).

.. list-table::
   :header-rows: 1

   * - Figure
     - Unfilled
     - Kit's generator
   * - Density, Metal1 to Metal5
     - 11.6% to 26.0%
     - 23.3% to 29.4% (minimum 35%)
   * - Density, Activ / TopMetal1 / TopMetal2
     - 33.0% / 5.8% / 0%
     - 35.7% / 38.6% / 47.1%
   * - Density markers
     - 56
     - 41
   * - DRC markers, kit's whole deck
     - 3,076 (Metal1 pin off-grid, M2.c1)
     - 3,076, none added
   * - Setup slack, slow (ns)
     - +1.063
     - +0.912 (bound)
   * - Hold slack, fast (ns)
     - +0.053
     - +0.065 (bound)

Not covered: a fill that meets the metal minimums, extraction with the fill
shapes themselves, and the chip's own straps, which the trial did not draw.
The fill timing used the routed layout of the sign-off, and the main layout
was rebuilt from the working tree after these runs.

Own metal fill on the final layout
----------------------------------

A later run filled a copy of the final GDS of build/pnr (the layout that the
sign-off of ``runs/signoff.csv`` judged) with the kit's generator and with an
own metal fill, ``scripts/fill_metal.py``. It ran on the working tree of
c7ab813 with this record's scripts, on twelve cores, with every file in
build/fill-final and build/fill-final-timing. ``make fill-final`` runs its
steps: ``fill-final-gds``, ``fill-final-density``, ``fill-final-drc`` and
``fill-final-timing``. Each step was first run by itself, and ``make
fill-final`` then ran them again in 21 min 49 s (``fill-final: 0 steps
failed``) with the same figures. That second run kept the generator's copy,
so the generator ran once.

The own fill replaces the generator's fill on Metal1 to Metal5 and keeps its
Activ, GatPoly and top metal fill. A first version that filled only the gaps
the generator leaves added nothing to Metal1 and 1.7% of the die to Metal2 on
the filled copy of the earlier layout, because the generator's 1 um squares
at a 2.5 um pitch leave 0.66 um between their keep-outs. ``fill_metal.py
--replace`` therefore removes the generator's metal fill first. It cuts the
die into 100 um tiles and fills them in parallel on the fill datatype that
the generator writes and the density deck counts (8/22, 10/22, 30/22, 50/22
and 67/22). In each tile the free area lies at least 0.42 um (MFil.c) from
drawn metal and pins, and outside the SRAM arrays (25/0) on Metal1 to Metal4.
A 5 um lattice with a gap of 1.0 um (Metal2, Metal3) or 1.5 um (Metal1,
Metal4, Metal5) cuts it into pieces, and an opening by 0.5 um removes every
part narrower than 1 um (MxFil.a1). The pieces are therefore 1 um to 4 um
wide (MFil.a2 allows 5 um). Pieces in neighbouring lattice cells are a whole
gap apart, and pieces closer than 0.42 um (MxFil.b) across a narrow neck of
free area are dropped. The wide gaps hold every metal near 45%, under the
60% maximum, and limit the added capacitance. The GDS has no TRANS, nofill, slit or NoMetFiller shapes.

The generator took 486 s and the own fill 69 s::

    layer     space   shapes  added %  metal %
    Metal1     1.50    52348    14.38    40.45
    Metal2     1.00    70555    27.93    43.60
    Metal3     1.00    65317    26.59    45.06
    Metal4     1.50    71897    26.09    43.82
    Metal5     1.50    91573    32.82    44.49

``make fill-final-density`` runs the kit's density rules on the unfilled
copy, the generator's copy and the filled copy side by side (260 s, 240 s
and 195 s at four threads each). The generator's table is shown and not
judged, and its comparison failed as expected with 40 markers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Unfilled
     - Generator
     - Generator and own fill
     - Rule
   * - Activ
     - 33.06%
     - 35.80%
     - 35.80%
     - 35% to 55%
   * - GatPoly
     - 22.18%
     - 23.85%
     - 23.85%
     - at least 15%
   * - Metal1
     - 26.09%
     - 29.45%
     - 40.47%
     - 35% to 60%
   * - Metal2
     - 15.67%
     - 25.43%
     - 43.60%
     - 35% to 60%
   * - Metal3
     - 18.48%
     - 26.51%
     - 45.06%
     - 35% to 60%
   * - Metal4
     - 17.73%
     - 28.06%
     - 43.82%
     - 35% to 60%
   * - Metal5
     - 11.66%
     - 23.12%
     - 44.49%
     - 35% to 60%
   * - TopMetal1
     - 5.84%
     - 38.62%
     - 38.62%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 47.14%
     - 47.14%
     - 25% to 70%
   * - Density markers
     - 56
     - 40 (M1.j to M5.j, and 8, 8, 7 and 12 windows of M2Fil.h to M5Fil.h)
     - none
     -

::

    largest fill share on Metal1 to Metal5: 0.3283
    fill_report: density rules clean after the fill

``make fill-final-drc`` runs the kit's main deck (``--no_density
--disable_extra_rules``) on the filled copy with ``--mp 8`` and on the
unfilled copy with ``--mp 4``, side by side (673 s and 850 s)::

    rule                         unfilled   filled
    metal1_pin_Offgrid               3072     3072
    fill_report: the fill adds no DRC marker (3072 markers in both copies)

The main deck holds MFil.c, MFil.a2 and the off-grid and angle checks of the
fill layers. The extra rules (``sg13g2_maximal``, about 80 minutes on one
core), which hold MxFil.a1, MxFil.b and MxFil.d and the 4 M2.c1 markers of
the unfilled layout, were left out for time. A scratch KLayout check of the
whole filled copy (not committed) found no fill piece narrower than 1 um,
closer than 0.42 um to another piece or to drawn metal, wider than 5 um or off
the 5 nm grid. The same check flagged a 1 um Metal2 square planted 0.2 um
from a wire and a 0.8 um Metal3 square.

``make fill-final-timing`` runs ``fill-timing`` on the final layout with the
share of 32.83% that the own fill adds to Metal5. It took 74 s while the DRC
ran.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack (ns), unfilled / filled
     - Hold slack (ns), unfilled / filled
   * - slow (1.08 V, 125 C)
     - +1.114 / +0.625
     - +0.160 / +0.190
   * - fast (1.32 V, -40 C)
     - +2.257 / +2.200
     - +0.040 / +0.052

The unfilled figures agree with the sign-off's (+1.115 ns and +0.040 ns in
``runs/signoff.csv``). With the fill, the worst setup path moves from
``u_noise_estimator.u_cs.rd_data[14]`` to ``u_predictor.e1_carry[26]``, and
the worst hold at the fast corner moves from the RL0 write data
(``u_residual_lines.u_rl0.u_macro/B_DIN[22]``) to
``u_noise_estimator.u_sqrt.step[6].tag_out[1]``. The bound raises every
capacitance by the share of the densest fill, so it overstates the effect
on Metal1 to Metal4.

Not covered: the extra rules of the kit's deck on the filled copy,
extraction with the fill shapes themselves, and the chip's own straps and
fill around the block. The run times above are those of the first runs.

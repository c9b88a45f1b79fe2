Run 014: static drop with the chip's TopMetal2 feeds
====================================================

The sign-off's IR figure (0.0755%, run 005) takes every TopMetal1 strap of
the block as fed along its whole length, so it leaves out the drop along the
straps between the chip's feed points. In the chip the straps are fed where
the chip's horizontal TopMetal2 straps cross them, and the drops of the chip's
grid and of the block add up to the 3% limit of each rail.

The 3% are shared as 1% for the block and 2% for the chip, both taken of the
slow corner's 1.08 V as the specification takes the whole limit. The block may
therefore drop 10.8 mV from its feed points to any cell, and the chip's grid
21.6 mV from its pads to the feed points, TopVia2 included.

``make ir-feed`` copies the routed DEF of build/pnr (the layout that runs 005
and 010 signed off) and the power check's per-instance report of the last
whole sign-off into build/pnr-power-ir. ``scripts/ir_feed.tcl`` then sets each
instance to its workload power (82.736 mW in all, the figure of
runs/signoff.csv), sets the kit's sheet and cut resistances from its
technology LEF, and runs the router's power-grid analysis on each net with a
voltage-source file whose sources lie exactly at the crossings of the
TopMetal2 straps with the net's 26 TopMetal1 straps. The supply is 1.2 V, the
typical corner at which the power was taken. The first case is the feed plan,
and the target fails when either net of it drops more than 10.8 mV. It ran on
the working tree of 3422d5e with this record's scripts, in about 5 s for all
twelve analyses.

Feed plan
---------

The chip runs its TopMetal2 straps east-west in VDD and VSS pairs at a pitch
of 328.9 um (the block's height over four) with the outermost pairs 164.4 um
inside the north and south edges. Over the block the pairs are centred
164.4, 493.3, 822.2 and 1,151.0 um from its south edge, with VDD 4 um south
and VSS 4 um north of each centre. The 104 feed points of each net are the
crossings with its straps, at x = 29.88 + 75.6 k um for VDD and
23.68 + 75.6 k um for VSS (k = 0 to 25). This is the farthest placement that
the rule allows. A grid with a smaller pitch and smaller edge distances
shortens every fed segment of the straps and should drop less, but only this
placement was analysed.

Results
-------

Excerpt of build/pnr-power-ir/ir_feed.txt::

    case   net   rows pitch_um feeds  drop_mv drop_pct    x_um    y_um  instance
    4      VDD      4    328.9   104     1.58    0.132  1435.6   340.7  u_residual_lines.u_rl1.rd_data\[9\]$_DFF_P_ pass
    4      VSS      4    328.9   104     1.54    0.128  1476.0   336.7  clkbuf_0__00540_ pass
    plan 4: limit 10.8 mV, 0 nets over it

.. list-table::
   :header-rows: 1

   * - Feed
     - Pitch (um)
     - VDD (mV)
     - VSS (mV)
     - Worst place
   * - along every strap, as in the sign-off
     - 3.8
     - 1.22
     - 1.24
     - logic between RL0 and RL1 (x 1,480 to 1,500 um, y 337 to 341 um)
   * - four pairs (plan)
     - 328.9
     - 1.58
     - 1.54
     - logic between RL0 and RL1 (x 1,436 to 1,476 um, y 337 to 341 um)
   * - two pairs
     - 657.7
     - 2.33
     - 2.43
     - logic between RL1 and CS, east half (x 1,337 to 1,347 um, y 730 to 734 um)
   * - one pair across the middle
     - 1,315.4
     - 5.66
     - 5.67
     - LB macro, south-west corner
   * - a pair along each edge only
     - 1,303.4
     - 5.47
     - 5.36
     - logic between RL1 and CS, east half, as with two pairs
   * - a pair along the south edge only
     -
     - 17.51
     - 16.40
     - CS macro and its clock buffers, north-east

With the plan each rail drops at most 1.58 mV (0.13% of 1.2 V), a seventh of
the block's share. Most of it lies below TopMetal1: fed along every strap the
same logic between the two south-east 2P macros already drops 1.22 mV, and the
feeds at a 328.9 um pitch add 0.36 mV. The coarser pitches show the margin.
Twice the pitch gives 2.43 mV, and a single pair or a pair at each edge stays
near 5.7 mV, about half the share. Only a strap fed from one end exceeds it
(17.51 mV), so the integration notes' rule that every strap is fed at both
ends or more often stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (estimate or sign-off)
     - Measured here
   * - Fed along every strap
     - 0.888 / 0.906 mV (sign-off, VDD / VSS)
     - 1.22 / 1.24 mV
   * - Fed at both ends
     - about 11 mV (integration notes)
     - 5.47 / 5.36 mV
   * - Fed at one end
     - about 40 mV (integration notes)
     - 17.51 / 16.40 mV
   * - Fed at four pairs, 328.9 um pitch
     - not estimated
     - 1.58 / 1.54 mV

The router reads the same network 0.3 to 1.2 mV higher than OpenROAD. Run on
the same inputs in OpenROAD (``make ir-feed ROUTER=openroad
IR_DIR=build/pnr-power-ir-openroad``), the script gave 0.89 / 0.91 mV fed along
every strap, the sign-off's own figures, and 1.22 / 1.16 mV for the plan,
4.78 / 4.75 mV at both ends and 16.30 / 15.66 mV at one end. The router's
higher figures are the ones recorded. The database that the flow writes holds
its own wire-estimate resistances (Metal1 at 1.367 ohm per square), with which
the first trial read 3.6 mV along every strap, so the script sets the kit's
values before each analysis.

The check was seen to fail twice. With the south-edge feed as the plan it
reported ``plan south: limit 10.8 mV, 2 nets over it`` and make stopped, and
with one instance of the power report renamed it stopped with
``power report instances missing from the layout: 1``.

Not covered: the chip's own grid, the TopVia2 arrays at the crossings and the
pads are left to the chip's 2%, and each feed is an ideal source. The power is
the workload's average at the typical corner. Current density was not judged.
The sign-off's ir check is unchanged and still feeds the straps along their
length.

Final layout
------------

The figures above are for the layout of runs 005 and 010. ``make ir-feed`` was
run again on the final layout with spare cells (commit cdc0130), with the power
report of the whole sign-off of run 018 (82.894 mW). The feed plan still
passes with a seventh of the share.

.. list-table::
   :header-rows: 1

   * - Feed
     - Pitch (um)
     - VDD (mV)
     - VSS (mV)
   * - along every strap
     - 3.8
     - 1.34
     - 1.28
   * - four pairs (plan)
     - 328.9
     - 1.72
     - 1.59
   * - two pairs
     - 657.7
     - 2.25
     - 2.29
   * - one pair across the middle
     - 1,315.4
     - 5.74
     - 5.75
   * - a pair along each edge only
     - 1,303.4
     - 5.43
     - 5.24
   * - a pair along the south edge only
     -
     - 17.51
     - 16.41

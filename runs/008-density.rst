Run 008: density of the routed block without fill
=================================================

The whole sign-off does not run the kit's density rules, so they were run
once on the routed GDS of run 005 (commit 4a728bf) through the sign-off's own
DRC with the density rules switched on in a scratch configuration (not
committed). It took 322 s for the density table.

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Rule
   * - Activ
     - 33.00%
     - 35% to 55%
   * - GatPoly
     - 22.26%
     - at least 15%
   * - Metal1
     - 25.98%
     - 35% to 60%
   * - Metal2
     - 15.59%
     - 35% to 60%
   * - Metal3
     - 18.60%
     - 35% to 60%
   * - Metal4
     - 17.63%
     - 35% to 60%
   * - Metal5
     - 11.61%
     - 35% to 60%
   * - TopMetal1
     - 5.84%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 25% to 70%

Every metal and Activ is under its minimum, and the window rules of the fill
layers fail as well (M2Fil.h to M5Fil.h in 11 or 12 windows each). The block
adds no metal or active fill, so the chip's fill step must fill the block's
free area; the integration notes say so. TopMetal2 belongs to the chip in any
case. Adding block-level fill is open.

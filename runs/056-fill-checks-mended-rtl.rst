Run 056: fill checks of the mended RTL's layout
===============================================

The fill checks that ``make signoff`` leaves out were run on the layout of
run 053 (the layout of runs 054 and 055) at commit dad38c7, two side by side
at a time on four cores each, while the own steps of run 055 ended:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``activ-fill activ-fill-drc``
     - no marker in the Activ:filler table or in the whole deck on the fill
       layers
     - 46, 75 and 340 s
   * - ``filler-gds fill-rules-drc``
     - no marker in the Metaln:filler and TopMetal1:filler tables or in the
       whole deck on the filler layers
     - 45 and 423 s
   * - ``fill-frame``
     - the chip's fill keeps off the block's layers and covers 47.66% of the
       outline on TopMetal2; no marker of the main deck outside the SRAMs
       (7,168 ``metal1_pin_Offgrid`` markers inside the macros left out, as
       in release 2.1)
     - 590 and 1,242 s
   * - ``fill-markers-drc``
     - no marker of the whole deck on the outline and no-fill markers
     - 38 s

``fill-extraction`` was not run on this layout. Release 2.1's results of
the same checks are in run 052.

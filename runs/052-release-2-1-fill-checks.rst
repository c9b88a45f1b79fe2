Run 052: fill checks of the release 2.1 layout
==============================================

The fill checks that ``make signoff`` leaves out were run on the layout of
release 2.1 (final GDS 9919f66d..., the layout of runs 050 and 051), four of
them side by side on four cores each:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``activ-fill activ-fill-drc``
     - no marker in the Activ:filler table or in the whole deck on the fill
       layers
     - 34, 58 and 278 s
   * - ``filler-gds fill-rules-drc``
     - no marker in the Metaln:filler and TopMetal1:filler tables or in the
       whole deck on the filler layers
     - 44 and 350 s
   * - ``fill-frame``
     - the chip's fill keeps off the block's layers and covers 47.66% of the
       outline on TopMetal2; no marker of the main deck outside the SRAMs
       (7,168 ``metal1_pin_Offgrid`` markers inside the macros left out, as
       in release 2.0)
     - 486 and 846 s
   * - ``fill-markers-drc``
     - no marker of the whole deck on the outline and no-fill markers
     - 35 s
   * - ``fill-extraction``
     - the fill as wiring adds 8.45% to the capacitance of the 22,363 nets
       beside it (8.3% on the layouts of runs 031 and 035), and the
       database's fill objects add none
     - 8 cases side by side

Release 2.0's results of the same checks are in its entry of the release
notes.

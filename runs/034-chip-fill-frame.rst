Run 034: the chip's fill kept off the block
===========================================

The chip's fill step must fill TopMetal2 over the block and nothing else
inside its outline. The block's GDS carries the kit's no-fill markers
(datatype 23) on Activ, GatPoly, Metal1 to Metal5 and TopMetal1, written by
scripts/fill_markers.py as 5 x 4 tiles of at most 391.475 x 328.485 um with
0.5 um gaps, and nothing on TopMetal2. The decks hold one limit on the
markers: GFil.i fails a merged GatPoly no-fill shape whose bounding box is
over 400 um, so the tiles must not touch. The offgrid and angle tables judge
every no-fill layer, the extra rules read the no-fill layers into variables
that no rule uses, and the density deck does not read them. The tech file
holds no limit for the Activ or metal markers.

``make fill-markers-drc`` ran the kit's whole deck, extra rules included, on
the outline and the markers of the final GDS alone (38 tables, 36 s): no
marker. With tiles of 489 um (``MARKERS_ARGS="--tile-max 500"``) the same
target failed with 40 GFil.i markers during development.

``make fill-frame`` places the block's GDS in a frame cell with 50 um round
it, adds the seal ring that the kit's generator needs, runs the generator
(filler.py of the kit, in place, with its defaults), removes the ring, and
judges the fill that it added and the kit's main DRC deck on the filled
frame. It ran on the final GDS of commit 30d4527, on four cores:

.. list-table::
   :header-rows: 1

   * - Layer
     - Chip fill added inside the outline, with the markers
     - Without the markers (``FRAME_KEEPOUT=0``)
   * - Activ
     - 0
     - 6,963 shapes, 76,547 um2
   * - GatPoly
     - 0
     - 6,571 shapes
   * - Metal1 / Metal2 / Metal3
     - 0 / 0 / 0
     - 507 / 1,271 / 2,574 shapes
   * - Metal4 / Metal5
     - 0 / 0
     - 11,197 / 4,205 shapes
   * - TopMetal1
     - 0
     - 449 shapes
   * - TopMetal2
     - 24,644 shapes, 47.65% of the outline
     - 47.65% of the outline
   * - Main DRC deck on the frame
     - no marker outside the SRAM macros (976 s)
     - not run: the target stops at the fill check
   * - Whole target
     - 26 min 13 s (generator 581 s)
     - 11 min 19 s, exit 1

The 3,072 ``metal1_pin_Offgrid`` markers that the main deck finds lie in the
kit's 1P SRAM layouts, inside the macros' outlines. The target counts them
and leaves them out, because the sign-off treats the kit's SRAMs as black
boxes. Of the block's 1,186 Activ filler shapes near its outline, none lies
closer than 0.42 um to the chip's Activ fill.

The same target on the GDS of the earlier pass of run 033 (pins not yet
those of release 1.3) gave the same figures. During its development the fill
and DRC judgements were seen to fail on a missing report, a cut table log,
an unread value, a marker outside the SRAMs, fill of the block too close to
the chip's, and a changed block cell.

Not checked: the extra rules on the filled frame, the chip's own TopMetal2
straps, and a keep-out that the chip would set itself, which the markers
make unnecessary.

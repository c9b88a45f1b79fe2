Run 002: the west mouth of the coefficient channel
==================================================

CF0 (R0, against the north edge) and CF1 (MX) face one shared channel that
holds their capture registers, and CF2 (R0) stands back to back with CF1. With
the three macros against the west edge of the core, the channel could be
entered only from the east and through a 20 um gap at its west mouth, and a
trial global route overflowed there.

The trials were run on an earlier netlist of the same RTL (31,896 cells, 5,672
registers) with the layer adjustments of the flow (Metal2 0.65, Metal3 0.5,
Metal4 and Metal5 0.15), moving only the offset of the macro column from the
west core edge.

.. list-table::
   :header-rows: 1

   * - Offset from west core edge (um)
     - Global route overflow at the west mouth
   * - 20
     - 149
   * - 40
     - 82
   * - 60
     - 3
   * - 80
     - 5

The floorplan places the column 60 um in from the west edge. The remaining
overflow is judged again at the full global route of the final netlist.
These runs were not repeated on the netlist of commit 9436e2c.

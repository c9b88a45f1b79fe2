Run 006: the project's own checks on bad inputs
===============================================

Every check that the project writes was run once on an input that must fail
it. The table gives the bad input and what the check printed. The runs of this
record were made on the netlists and DEFs of runs 003 to 005 (commits 9436e2c
to 7b6684a) unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Check
     - Bad input
     - Result
   * - floorplan and scan check (``scripts/check_floorplan.tcl``)
     - placed DEF with CF1 flipped, with ``pix_valid`` moved to the east
       edge, with one chain link cut; no DEF at all (earlier netlist of the
       same RTL)
     - each exits 1 with the item that fails
   * - the same, frozen outline
     - placed DEF of run 003 with a die of 1970.40 x 1323.00 um
     - ``FAIL frozen core 1939.20 x 1292.76 um in a die of 1970.40 x
       1323.00 um``, exit 1
   * - scan shift (``make scan-sim``)
     - final netlist with one chain link cut (``make sim-faults``)
     - ``FAIL chain 3 breaks after u_residual_lines.l0_tag[13]``
   * - the same
     - final netlist with the scan enable of one flop tied low
     - ``chain 3: 654 flops, 1005 bits checked, 468 mismatches``
   * - four-state run (``make four-state``)
     - final netlist with the reset of the ``evt_valid`` flop removed
     - ``evt_valid unknown in 8 cycles, from 26.260 to 84.598 ns``
   * - clock report (``scripts/clock_report.tcl``)
     - placed DEF, which has no clock tree
     - ``FAIL, pix_clk has no clock tree: its port net drives 837 sinks
       directly and 0 buffers``, exit 1
   * - GDS stream via count (``flow/stream.py``)
     - a stream with the technology LEF left out, and the placed DEF
     - all 290,158 routed vias missing, and 0 routed vias, each a failure
   * - model self-checks (``make_cases.py --fault``)
     - the R1 masking of lines 0 to 4, a wrong add or subtract choice in the
       root, an unclamped residual
     - ``window energy: 3850 of 4064 failed``, ``root sweep: 8388608 of
       8388608 failed``, ``score width: 1463 of 8128 failed``; nothing is
       written
   * - equivalence check (``make equiv``)
     - a small netlist with one gate swapped (a mock design, not this one)
     - not equivalent, exit 1
   * - testbench
     - changed copies of the RTL: a nine-entry queue, the staged set copied
       late (S1), a frame accepted before the post-reset apply, the R1 and R6
       faults, THRESH switched at the frame start (R5), a set taken after the
       frame start (S2), a zone reset acting on arrival (S3), writes ignoring
       byte lanes, column 2 left unscored
     - each caught by the run named in the review table

Not repeated on the final netlist: the floorplan check's first three bad DEFs
and the equivalence mock, which were run while the flow was written.

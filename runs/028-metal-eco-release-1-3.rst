Run 028: the release 1.2 base and the metal-only ECO of release 1.3
===================================================================

Release 1.3 changes two registers (``ID[7:0]`` reads 0x02, and the live drop
count stops once its bit 31 is set) by wiring six spare gates of the release
1.2 layout on metal and via layers. The RTL, the model, the testbench's
expected ID and the documents were changed first (commit b2c5449). The runs
below were made at commits 1243991 to 95fe434 in folders of the build.

Base
----

``make base`` checks out the sources of commit ca0186d into a worktree under
build/base and builds them with that commit's own Makefile, scripts and
constraints, from synthesis to the views. It took about 10 minutes on eight
cores. ``make base-check`` then compares the GDS and SPEF with the sums that
release 1.2 committed at 22f5179::

   view_sums: build/base/src/build/pnr/views/reindeer_det.gds matches
   view_sums: build/base/src/build/pnr/views/reindeer_det_slow.spef matches
   view_sums: build/base/src/build/pnr/views/reindeer_det_fast.spef matches
   view_sums: pass, 3 files

The text views of the base (LEF, Liberty, netlist, SDC) were also compared
with cmp against views/ at 22f5179 and are equal byte for byte. The sign-off's
slack check of the base, run from the base's own configurations, gave setup
+0.115 ns at 150 MHz and hold +0.082 ns, the figures of run 025.

``make base-fault`` rebuilds the base with one changed script
(tests/faults/base_spef_factor.patch raises the slow corner's extraction
factor in flow/spef.tcl from 1.12 to 1.13). It starts from the stages of the
good base, so make reruns only what that script feeds, and the check fails::

   view_sums: build/base-fault/src/build/pnr/views/reindeer_det.gds matches
   view_sums: build/base-fault/src/build/pnr/views/reindeer_det_slow.spef differs from build/base-fault/SHA256SUMS.release
   view_sums: build/base-fault/src/build/pnr/views/reindeer_det_fast.spef matches
   view_sums: FAIL, 1 of 3 files

A clone without commit ca0186d or 22f5179 in its history stops with the
reason and the advice to fetch the whole history. That path was read, not
run.

Cones before the change
-----------------------

The slack of the two cones was read before spares were chosen, with
``make cone-slack`` on the base DEF and the SPEF of the base's sign-off, in
mode func. Setup is at the slow corner, hold at the fast corner, in ns.

.. list-table::
   :header-rows: 1

   * - Through
     - Setup 120 MHz
     - Setup 150 MHz
     - Hold
   * - ``u_event_queue.recent_drops[0]``
     - +2.644
     - +1.028
     - +0.132 (an SCD pin)
   * - ``u_event_queue.recent_drops[1]``
     - +2.741
     - +1.125
     - +0.116 (an SCD pin)
   * - ``u_event_queue.drop_count[31]``
     - +7.051
     - +5.435
     - +0.207
   * - ``u_ahb_regs.sel_id``
     - +8.976
     - +8.976
     - +0.291
   * - ``hrdata[0]``, ``hrdata[1]``
     - +7.675, +7.697
     - the same
     - +0.458, +0.455

The drop count's step has 1 ns to spare at 150 MHz, and the read data has
the 8 ns output budget of ``hclk``, so both fit a few spare gates.

Patch
-----

flow/release_1_3.change holds the patch. Each group is exact register by
register, so that the equivalence check, which cuts at the registers, can
prove it without knowing that the register selects are one-hot:

* Each step bit feeds the adder through ``recent_drops[i] & ~drop_count[31]``,
  an inverter and a NOR2. Only the adder's pins move (``_35497_/B`` and
  ``_35485_/B`` for bit 0, ``_35487_/A`` and ``_35486_/B`` for bit 1). The
  SCD pins that ``recent_drops[0]`` and ``[1]`` also drive stay.
* ``hrdata[0]`` took ``sel_id`` only at B1 of A21OI ``_28376_``. A spare NAND2
  of its other two inputs takes its one load, ``_28561_/A``. The A21OI's A1
  net was first given as ``net2178``, which the script rejected because it
  would have taken that buffer to a fanout of 9. ``net2176`` carries the same
  select at fanout 7.
* ``hrdata[1]`` ORs in the complement of NAND2 ``_28620_``
  (``sel_mbist_status & done_h``). A spare A21OI of the same inputs with
  ``sel_id`` on B1 takes its load ``_28621_/D``, which adds ``sel_id`` to the
  bit.

``make release-layout`` applies it to the base in build/eco:

.. list-table::
   :header-rows: 1

   * - Label
     - Spare
     - Cluster
     - Distance to each load (um)
   * - drop0_n
     - ``spare_64_inv1``
     - 64
     - 7.4
   * - drop0_step
     - ``spare_64_nor21``
     - 64
     - 50.5, 48.4
   * - drop1_n
     - ``spare_64_inv0``
     - 64
     - 7.4
   * - drop1_step
     - ``spare_64_nor20``
     - 64
     - 57.5, 59.4
   * - id_bit0
     - ``spare_54_nand21``
     - 54
     - 25.9
   * - id_bit1
     - ``spare_55_a21oi0``
     - 55
     - 70.1

Twenty nets were routed again: the six new outputs, the eight nets that the
spares now read, the two outputs left without loads (``_00571_``,
``_00814_``) and four tie nets. The router left 0 markers and 0 antenna
violations, no cell was added, removed or moved, and no touched net broke a
slew, capacitance or fanout limit. A second run gave the same DEF, netlist,
SPEF and SDC. The A21OI ``_28376_`` and the NAND2 ``_28620_`` stay in place
with no load.

``make eco-metal-refusals`` shows the script refusing both bad change files
before any edit, with no layout written::

   scan_load.change:11: refused: u_residual_lines.l0_tag[23]$_DFF_P_/SCD is the scan data pin (SCD) of scan flop ...
   unreadable.change:5: cannot read 'spare drop0_step nor2 beside _35497_/B' ...

Checks of the ECO layout
------------------------

* Equivalence (``make equiv EQUIV_NETLIST=build/eco/final.v``) of the ECO
  netlist with the RTL at b2c5449: EQUIVALENT. The release 1.2 netlist
  against the same RTL is NOT-EQUIVALENT, first at ``hrdata[0]``.
* Scan shift (``make scan-sim``) on the ECO netlist: all eight chains shift
  with no mismatch.
* The sign-off's frozen, routing and antenna checks against the rebuilt
  release 1.2 DEF: pass, with no change to base layers, pins or outline and
  20 nets rerouted.
* ``make mask-diff`` on the base and ECO GDS::

     layer    name           kind   first only second only     area um2
     8/0      Metal1.drawing metal           7          11        1.096
     10/0     Metal2.drawing metal          82         120       84.897
     19/0     Via1.drawing   via             7          11        0.650
     29/0     Via2.drawing   via            28          49        2.780
     30/0     Metal3.drawing metal          64         126      129.706
     49/0     Via3.drawing   via             6          14        0.722
     50/0     Metal4.drawing metal          18          34      136.797
     66/0     Via4.drawing   via             6           8        0.505
     67/0     Metal5.drawing metal           9          12      106.212
     compare_masks: pass, metal and via layers differ: ...

  ``make mask-diff-fault`` shows it failing on a copy of the base with one
  spare moved by two sites (Activ, GatPoly, Cont, pSD, NWell and the cell
  boundary differ) and on a truncated copy.

The cone slack after the change, from the SPEF that the views extract from
the ECO DEF:

.. list-table::
   :header-rows: 1

   * - Through
     - Setup 120 MHz
     - Setup 150 MHz
     - Hold
   * - ``u_event_queue.recent_drops[0]``
     - +2.339
     - +0.723
     - +0.130 (an SCD pin)
   * - ``u_event_queue.recent_drops[1]``
     - +2.437
     - +0.821
     - +0.120 (an SCD pin)
   * - ``u_event_queue.drop_count[31]``
     - +2.248
     - +0.632
     - +0.260
   * - ``u_ahb_regs.sel_id``
     - +8.357
     - +8.357
     - +0.324
   * - ``hrdata[0]``, ``hrdata[1]``
     - +7.675, +7.697
     - the same
     - +0.458, +0.455

The worst new path runs from ``drop_count[31]`` through the NOR2 and the
adder back to ``drop_count[31]``, whose flop stands about 350 um from the
adder. The design's worst slacks stay those of the base.

Flow from synthesis
-------------------

The flow from synthesis must still run on the patched RTL, as the start of
the next all-layer revision. Its clock tree step first stopped, because CS
led the register mean by only 0.855 ns. The tree reached the east half only
at 0.769 ns, every tap near CS was later than its target, and the feed from
the root buffer's output missed by about that buffer's delay. The port's own
net is now a tap too (commit f9b8d94), and the flow then ran through routing
and the GDS in a separate build of the same sources:

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 150 MHz
   * - Setup, sign-off's slack check
     - +1.483 ns
     - +0.135 ns
   * - Hold
     - +0.077 ns
     - +0.077 ns
   * - 2P leads, routed (clock report)
     - 0.979 to 1.176 ns
     - the same layout

Only the sign-off's slack check and the clock report were run on that
layout, which is not the release. The same step run on the release 1.2
placement leads CS by 1.044 ns instead of 0.977 ns, so a rebuild of release
1.2 with it would differ, which is why the base is built from its own commit.

Not run: the whole sign-off of the flow from synthesis, and a base built in
a shallow clone.

Run 012: spare cells and a metal-only ECO
=========================================

The layout flow was run whole in its own folder with spare cells added by
``flow/spares.tcl``, on the working tree of 3422d5e with this record's scripts, which commit afae388 added. The same tree without the spare step gave a final DEF and netlist
byte-identical to the layout of runs 005 and 010, so the sign-off figures of
run 010 serve as the reference below. The sign-off was run with
``--only structure,equiv,rtl,crossings,placement,routing,antenna,electrical,slack,clocks,constrained,power``
and then ``--only gatesim,grid,macros,lvs``. Every check that was run passed.
DRC, IR drop and the rest of the whole sign-off were not run. A second run of
the flow with the final scripts gave a byte-identical final DEF.

**Names.** The first sign-off stopped in every check that reads the netlist,
because a tie cell and its net had the same name::

    ERROR structure    0 of 1 items passed, 6 s
            error run: yosys exited with 1: .../layout/final.v:139211: ERROR: Cannot add
            cell `\spare_0_tie0' because a signal with the same name was already created
            at .../layout/final.v:33817.7-33817.19!

The tie nets are now named ``spare_<cluster>_low<n>``.

**Where the spares go in.** Created after the timing-driven global placement
and repair and legalized with the rest, the spares moved by 7.4 um on average
and by up to 26.8 um from their grid places. They are now created after the
scan chains are stitched and fixed before the timing-driven global placement,
which places the logic around them. Both versions passed the same sign-off
checks. Their setup slack differs by 0.19 ns, but this is not an effect of the
method alone. A fixed grid at a 140 um pitch (68 clusters) gave a router setup
slack of +0.91 ns against +1.15 ns at 130 um, so the placement alone moves the
slack by about 0.2 ns. At a 120 um pitch (101 clusters) the clock tree stage
stopped in ``flow/cts.tcl`` with
``Error: cts.tcl, 91 can't use non-numeric string as operand of "+"``. That
was not followed up.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 010, no spares
     - Spares legalized after placement
     - Spares fixed before placement
   * - Setup slack, func, slow (ns)
     - +1.063
     - +0.923
     - +1.115
   * - Hold slack, func, fast (ns)
     - +0.052
     - +0.054
     - +0.040
   * - Cell area (um2)
     - 663,473
     - 670,746
     - 673,269
   * - Wire length (um)
     - 2,085,553
     - 2,093,570
     - 2,098,207
   * - Power, test=workload (mW)
     - 82.7
     - 81.8
     - 82.9
   * - pix_clk mean arrival, slow (ns)
     - 1.588
     - 1.744
     - 1.744
   * - Clock skew figure (ns)
     - 0.214
     - 0.282
     - 0.433

The worst setup path of the final layout is the CS read into its capture flop
(``u_noise_estimator.u_cs.u_macro/A_DOUT[14]`` to
``u_noise_estimator.u_cs.rd_data[14]``). With the spares legalized it was the
STEP fanout of the predictor (``u_predictor.e4_step[1]`` to
``u_predictor.retiring[90]``). The worst hold is an RL0 write input at the fast
corner (``u_residual_lines.window[102]`` to ``u_rl0.u_macro/B_DIN[22]``). The
pix_clk tree has ten levels instead of nine, and hclk 177 buffers instead of
249. The sign-off does not bound the skew figure, and the port skew of pix_clk
is 0.103 ns against a limit of 0.5 ns.

The floorplan check passes with 54.03% starting utilization (53.70%
without the spares), because it counts the spares as netlist cells. The clock
report fails on this layout::

    clock report of .../pnr-spares/final.def: FAIL, pix_clk has no clock tree:
    its port net drives 1 sinks directly and 1 buffers

The one direct load is an antenna diode (``ANTENNA_1``) that antenna repair
put on the pix_clk port net, whose route to the moved root buffer is longer.
The script counts every load of the port net that is not a buffer as a sink.

**Spare flip-flops.** A trial with one ``sg13g2_dfrbpq_1`` in every cluster
(free, all inputs tied low) passed structure, equiv, rtl, crossings,
constrained, clocks and placement. The floorplan check failed 75 items, one
for each flop::

    FAIL  scan         spare_0_flop0 is no scan flop

So no spare flop is placed.

**Metal-only ECO.** ``make eco-metal-trial PNR=build/pnr-spares`` copied the
routed database and DEF into a folder of their own and applied ``flow/eco_trial.change``
(``invert port evt_data[5]``). The nearest free inverter was
``spare_62_inv1``, 113 um from the port. The port kept its net, the output
buffer and the spare's input moved to a new net, and global and detailed
routing were redone incrementally for the three touched nets in about 2 s.

::

    evt_data[5]          spare_62_inv1              113.0 um  eco_metal_0 -> evt_data[5]
    nets rerouted: 3
    routing markers: 0
    antenna violations: 0

The frozen check of ``signoff/reindeer_det_eco.toml`` passed on the result
and failed on a copy of it with the used spare moved by two sites::

    PASS  frozen       3 of 3 items passed, 39 s

    FAIL  frozen       2 of 3 items passed, 39 s
            fail base_layers: 2 changes: spare_62_inv1 (sg13g2_inv_2 gone from 1886.4 850.5 R0),
            spare_62_inv1 (sg13g2_inv_2 new at 1887.36 850.5 R0)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the change
     - After the change
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 3
   * - evt_data[5] setup slack, slow, router (ns)
     - +3.610
     - +3.482
   * - evt_data[5] hold slack, fast, router (ns)
     - +0.140
     - +0.184

The trial layout also passed placement, routing, antenna, slack and
electrical with the same configuration, with the same worst setup and hold
slack as before the change (+1.115 and +0.040 ns) and 200 um more wire. The
trial's function is deliberately different from the RTL, so equiv, rtl and the
bench were not run on it. Its DRC, LVS and the stricter antenna deck were not
run either.

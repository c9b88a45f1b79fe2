Run 040: the gated layout of release 1.5 and its power
======================================================

Release 1.5 clocks the banks that seldom load through gates of their own,
builds the leaner tree of run 038 over them, and runs the sizing recovery
stage ahead of the fill. This record gives the layout of commit af6ea0f
(views committed in the next commit) from synthesis to the final database,
and its power against release 1.4 (run 037) in both readings of the
Liberty. The whole sign-off of the same layout is run 041.

Clock gates
-----------

62 gates were added, 51 in ``config_sync`` and the register file and 11 in
the predictor, matched filter, detector, pixel input and event queue. They
put 1,897 flops behind enables that are exactly their load conditions: 1,006
on ``pix_clk`` and 891 on ``hclk``. The block now has 119 gates (57 before),
73 on ``pix_clk`` and 46 on ``hclk``, and 113 ``pix_clk`` and 65 ``hclk``
flops stay ungated. The specification's Clock gating section lists every
gate. The 32 fresh flags of the predictor stay ungated: a gate on them
passed the testbench in the simulator but failed the adaptation run in the
sign-off's own bench build, and the cause was not found.

After each unit the testbench passed at 8.333 and 6.667 ns (12 runs each,
about 11 s a period), and the unit benches and flag proofs passed. The
planted fault ``pending_set_enable_late`` (the pending set's enable taken
from a register) fails 11 of the 12 runs, among them
``bench test=perframe,applytiming: FAIL``. Synthesis went from 34,160 to
30,755 cells and from 1,329,178 to 1,296,884 um2, with the same 6,089
registers and 119 gates. The 348 ``mux2`` cells of release 1.4 fell to 6.

The sign-off's mutant draw changed with the design. Its survivors are 16
(a bit of the frame carry's compare stuck), 17 (a register file gate's
clock inverted, so one lane loads half a cycle early) and 29 (the Booth
mutant that ``make mutant-proof`` proves equal), 27 of 30 killed. The
testbench can reach neither of the first two. ``make unit-counters`` kills
16 (planted fault ``frame_carry_bit12_stuck``), and a new unit bench,
``make unit-register-edge``, which writes every gated lane of the register
file and checks that it holds up to its load edge and changes exactly
there, kills 17 (planted fault ``zone_init_gate_inverted``).

Layout
------

Two faults of the new tree were found and fixed on the way. With 44 gates on
``hclk`` the tree builder left the port's net driving 10 loads, against the
fanout limit of 8, which the first repair round could not mend on a clock
net; with the last 11 gates it left three gates on the port's net, and the
clock report found no tree. The tree step now puts every load of the
``hclk`` port behind root buffers of at most 8 loads. With ``buf_2`` leaves
the placement estimate read the register mean 0.127 ns later than the
extracted routed layout (2.332 against 2.205 ns), while the SRAM feeds agreed
within 6 ps, so LB led by 0.884 ns after the first round. Both SRAM leads are
now aimed 0.12 ns higher at the tree step.

The fill cost the predictor's ``e0`` to ``e1`` paths 0.12 ns on the gated
layout (0.143 ns before the fill, 0.022 ns after), against 55 ps on release
1.4, and the first repair round then buffered 160 nets for 1 ps and moved a
scan chain, which its check stopped. Recovery now keeps 0.19 ns. On the
final layout the router's setup after routing was +0.192 ns, recovery's
downsizing was taken back by the router because it cost slack below the
margin (``RSZ-9930 ... WNS 0.183``), and recovery resized no cell. The three
rounds changed nothing (setup +0.107 ns and hold +0.083 ns after the fill).
Run 038 found the same on release 1.4's netlist: 1,078 cells made smaller
drew 1.454 against 1.461 mW, because 97% of the logic cells are already at
drive 1.

.. list-table::
   :header-rows: 1

   * - Clock tree, final layout
     - Release 1.4
     - Release 1.5
   * - ``pix_clk`` buffers, leaves, sinks per leaf
     - 1,708, 1,346, 3.86
     - 1,503, 1,154, 4.48
   * - ``hclk`` buffers, leaves, sinks per leaf
     - 175, 147, 6.50
     - 245, 201, 4.72
   * - ``pix_clk`` tree power, 120 and 150 MHz (mW)
     - 11.53, 14.40
     - 7.57, 9.45
   * - ``hclk`` tree power (mW)
     - 0.81
     - 0.18
   * - register mean, slow corner (ns)
     - 1.940
     - 2.161
   * - 2P leads CS, RL0, RL1, LB (ns)
     - 0.988, 0.988, 1.010, 1.016
     - 1.349, 1.156, 1.133, 1.080

The clock report with the sign-off's per-instance power at 120 MHz
(``make clock-report CLOCK_POWER=build/so-power-120/power/instances.tsv``)
gives the tree by level::

   Clock cells of pix_clk by level from the port, sinks per leaf buffer, and total power in mW from build/so-power-120/power/instances.tsv:
   level buffers leaves  sinks gates    power  cells
       1       1      0      -     0    0.007  buf_1 1
       2       4      0      -     0    0.136  buf_8 3, dlygate4sd2_1 1
       3       4      1   4.00     0    0.070  buf_16 1, buf_8 1, dlygate4sd2_1 2
       4       6      2   4.00     0    0.158  buf_8 6
       5       8      1   4.00     0    0.199  buf_16 3, buf_8 3, dlygate4sd1_1 2
       6      10      5   3.80    10    0.334  buf_16 4, buf_8 6
       7      18      1   1.00    35    0.608  buf_16 5, buf_4 1, buf_8 12
       8     106      4   1.00    22    1.152  buf_1 13, buf_16 1, buf_2 15, buf_4 11, buf_8 66
       9     469    276   5.49     6    2.389  buf_1 55, buf_2 315, buf_4 25, buf_8 74
      10     859    846   4.20     0    2.415  buf_1 11, buf_2 848
      11      18     18   3.83     0    0.099  buf_2 18
     all    1503   1154   4.48    73    7.566

   Clock cells of hclk by level from the port, sinks per leaf buffer, and total power in mW from build/so-power-120/power/instances.tsv:
   level buffers leaves  sinks gates    power  cells
       1       1      0      -     0    0.009  buf_8 1
       2       3      1   6.00     3    0.031  buf_4 1, buf_8 2
       3       9      3   3.67    12    0.054  buf_1 2, buf_16 5, buf_8 2
       4      36      1   2.00    20    0.037  buf_1 5, buf_2 6, buf_4 6, buf_8 19
       5     196    196   4.74    11    0.045  buf_2 191, buf_4 5
     all     245    201   4.72    46    0.176

The ``hclk`` tree has more buffers than before because each of its 46 gates
starts a subtree among its registers, but they are quiet while the gates are
closed. The density of the final GDS (``make density``) is Metal2 29.44%,
Metal3 29.12% and Metal4 29.65% in their worst 800 um windows, with Metal3
fill at 0.6 um from other metal as Metal2 (28.63, 28.36 and 29.42% on the
layout with only the first 51 gates, where the change was made).

Power
-----

Sign-off power checks (``--only power``, 211 and 213 s) and the router's
reading (``make power-router``) of the same layout, at the typical corner on
the workload:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - 120 MHz, 1.4
     - 120 MHz, 1.5
     - 150 MHz, 1.4
     - 150 MHz, 1.5
   * - SRAM macros
     - 37.960
     - 37.960
     - 47.389
     - 47.389
   * - Flops
     - 27.502
     - 20.735
     - 33.827
     - 25.851
   * - Clock buffers and inverters
     - 12.112
     - 7.446
     - 14.922
     - 9.263
   * - Clock gates
     - 0.229
     - 0.295
     - 0.286
     - 0.360
   * - Other logic and buffers
     - 7.434
     - 7.565
     - 9.280
     - 9.443
   * - Total, sign-off
     - 85.237
     - 74.001
     - 105.704
     - 92.306
   * - Total, router's reading
     - 75.411
     - 67.484
     - 93.692
     - 84.186

The sign-off reads a saving of 11.24 mW (13.2%) at 120 MHz and 13.40 mW
(12.7%) at 150 MHz, the router 7.93 and 9.51 mW. The flops account for 6.77
and 7.98 mW of the sign-off's saving and 3.46 and 4.09 mW of the router's,
because the sign-off charges the unconditioned clock pin table at every edge
(run 037). The clock buffers account for 4.67 and 5.66 mW in both readings.
The banks that were gated:

.. list-table::
   :header-rows: 1

   * - Banks
     - 120 MHz before
     - 120 MHz after
     - 150 MHz before
     - 150 MHz after
     - Router, 120 MHz before
     - Router, 120 MHz after
   * - ``next_set``, ``frame_set``, ``cfg_ready``
     - 2.619
     - 0.007
     - 3.273
     - 0.009
     - 1.307
     - 0.007
   * - ``pix_*`` copies, ``zone_rd_zone``, ``zone_rd_tap``
     - 0.639
     - 0.005
     - 0.798
     - 0.007
     - 0.318
     - 0.003
   * - ``pending_set``, ``hold_set``
     - 1.090
     - 0.000
     - 1.090
     - 0.000
     - 0.542
     - 0.000
   * - snapshots, ``zone_data``, ``zone_sel_hold``
     - 0.274
     - 0.009
     - 0.275
     - 0.010
     - 0.136
     - 0.005
   * - register file lanes
     - 0.555
     - 0.000
     - 0.555
     - 0.000
     - 0.276
     - 0.000
   * - ``retiring``, ``retiring_zone``
     - 0.798
     - 0.436
     - 0.996
     - 0.544
     - 0.528
     - 0.305
   * - active copies
     - 0.543
     - 0.003
     - 0.679
     - 0.003
     - 0.277
     - 0.003
   * - frame, event and drop counts
     - 0.488
     - 0.000
     - 0.609
     - 0.000
     - 0.247
     - 0.000
   * - Sum
     - 7.006
     - 0.460
     - 8.275
     - 0.573
     - 3.631
     - 0.323

Both goals (77.0 and 95.0 mW) are met by 3.0 and 2.7 mW. The sign-off's
slack check gives setup +1.227 ns at 120 MHz and +0.203 ns at 150 MHz, and
hold +0.053 ns, with the fill.

Metal ECO on the gated layout
-----------------------------

``make eco-metal ECO_START=build/pnr ECO_DIR=build/pnr-metal-eco
ECO_CHANGE=tests/eco/trial.change`` took 3 spares and routed 9 nets again,
took 1,200 fill shapes off round them and drew 1,109, with 0 routing
markers, 0 antenna violations and no cell moved. The kit's metal, via and
filler tables (metal1, metaln, via1, vian, topvia1, topmetal1,
metalnfiller, topmetal1filler) found no marker on its GDS in 247 s, and
``make mask-diff`` against the layout's own stream passed, with only
Metal1 to Metal5 and Via1 to Via4 differing.

Not covered
-----------

The fresh flags were left ungated, and the cause of their failure in the
sign-off's bench build was not found. The memory test's power, DRC, LVS and
the other checks of this layout are in run 041. Recovery saved nothing, and
no other downsizing (such as the scan flops' drive) was tried.

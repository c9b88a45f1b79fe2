Run 038: a leaner clock tree and sizing recovery
================================================

The layout flow was run on the release 1.4 netlist and placement, from the
tree step on, with the clock settings of the specification (*Reindeer-DET
specification*, Clock plan), the clock gates moved beside their registers,
a root delay on ``pix_clk``, and a new sizing recovery stage
(``make recover``, ``9_recover``) between detailed routing and the fill. The
working tree was based on commit c3c95c2 and not yet committed. The RTL,
constraints, floorplan, fill and repair targets are those of release 1.4.

Cause
-----

In release 1.4 the leaves of both trees were bounded by a slew aim of about
84 ps at the slow corner, which the router took from the libraries, and by a
span of 60 um. ``pix_clk`` had 1,346 leaf buffers for 5,133 registers and 57
gates (3.86 sinks each), 311 of them ``sg13g2_buf_4`` or ``sg13g2_buf_8``.
The sign-off limit is 150 ps at the typical corner, and release 1.4 used
67 ps of it. The tree's leaf levels (11 to 13) drew 8.1 of the 11.5 mW of the
``pix_clk`` tree at 120 MHz.

Placement leaves each clock gate near its enable logic. Before the tree
step the gates lay up to 662 um from the centre of their registers, and the
tree builder moved them again when it was free to do so. In a trial with the
gates moved to their registers but not held, it put ``u_line_buffer.u_w_gate``
502 um away from them.

Fix
---

Each gate is moved to the centre of its clock pins and held while the tree
is built. The leaves use ``sg13g2_buf_2`` only, aim at 150 ps at the slow
corner, and take up to 8 sinks within 100 um. With the gates beside their
registers the tree is about 0.4 ns shorter. A trial with a copy of the tree
step that had no root delay, and did not stop at the 2P lead check, took the
CS lead to 0.834 ns and then stopped at the new check of the register mean::

    cts: u_noise_estimator.u_cs.u_macro/A_CLK          -0.834 ns from the register mean at the slow corner
    cts: pix_clk register mean 1.707 ns at the slow corner, release 1.4 2.055 ns

The tree step now adds delay cells between the port and the root buffer until
the register mean reaches release 1.4's. In this run it used two::

    cts: root delay root_delay_0, sg13g2_dlygate4sd2_1, register mean 2.036 ns
    cts: root delay root_delay_1, sg13g2_buf_1, register mean 2.114 ns
    cts: pix_clk register mean 2.269 ns at the slow corner, release 1.4 2.055 ns

The SRAM feeds, which hang on the port's net and the root delay's nets, then
added 0.155 ns to the mean, so it ends 0.26 ns above release 1.4's on the
extracted final layout. CS is fed from the port's net, and its lead is then
1.254 ns. A delay trim can lengthen a lead but not shorten it.

Recovery downsized 1,078 cells and sized up 67 on the routed layout, and
added 39 hold buffers, because hold at the fast corner was +0.026 ns after
routing (``build/pnr/reports/resized_9_recover.tsv``). The most common
changes were ``sg13g2_buf_2`` to ``sg13g2_buf_1`` (390), ``sg13g2_sdfrbpq_2``
to ``sg13g2_sdfrbpq_1`` (237) and ``sg13g2_inv_2`` to ``sg13g2_inv_1``
(228). Round 1 sized up 8 cells, and rounds 2 and 3 found every class above
its target (``resized_10_eco_1.tsv`` to ``resized_10_eco_3.tsv``). Only
886 of the 33,249 logic cells have a drive above 1, and they draw 0.38 mW.
The cells that recovery resized draw 1.454 mW at 120 MHz, against 1.461 mW
for the same instances in release 1.4, so recovery saves almost nothing on
this netlist.

The first pass of this run stopped in round 1. Recovery then left alone the
paths that routing had left under its margin (-0.014 ns), the fill took the
predictor's first accumulation stage (``e0_taps`` to ``e1_sum``) to -0.078 ns, and the round reached only
+0.067 ns against its target of 0.07 ns. Recovery now sizes such paths up to
its margin first. It reached +0.120 ns, the fill took that to +0.051 ns, and
round 1 closed at +0.075 ns.

Results
-------

Tree figures are from the clock report of the final layout (extracted, slow
corner). Power is the sign-off's, at the typical corner on the workload
(``--only power``), split by instance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Run 038
   * - ``pix_clk`` clock cells (buffers, SRAM and delay cells)
     - 1,708
     - 1,496
   * - ``pix_clk`` leaves, sinks per leaf
     - 1,346, 3.86
     - 1,179, 4.40
   * - ``hclk`` buffers, leaves, sinks per leaf
     - 175, 147, 6.50
     - 142, 120, 7.97
   * - ``pix_clk`` register mean, slow (ns)
     - 1.940
     - 2.199
   * - 2P leads CS, RL0, RL1, LB (ns)
     - 0.988, 0.988, 1.010, 1.016
     - 1.254, 1.087, 1.060, 1.061
   * - Clock slew at registers, typical (ps)
     - 67.4
     - 89.3
   * - Clock skew, sign-off (ns)
     - 0.268
     - 0.325
   * - Setup after round 3, router (150 MHz, ns)
     - +0.081
     - +0.075
   * - Hold after round 3, router (fast, ns)
     - +0.083
     - +0.094
   * - Setup, sign-off, 150 / 120 MHz (ns)
     - +0.120 / +1.383
     - +0.114 / +1.127
   * - Hold, sign-off (ns)
     - +0.082
     - +0.060
   * - Power at 120 MHz, SRAMs / flops / clock buffers / gates / other (mW)
     - 37.96 / 27.50 / 12.11 / 0.23 / 7.43
     - 37.96 / 27.40 / 9.78 / 0.23 / 7.50
   * - Power at 120 MHz (mW)
     - 85.24
     - 82.87
   * - Power at 150 MHz, SRAMs / flops / clock buffers / gates / other (mW)
     - 47.39 / 33.83 / 14.92 / 0.29 / 9.28
     - 47.39 / 33.70 / 12.07 / 0.29 / 9.36
   * - Power at 150 MHz (mW)
     - 105.70
     - 102.81

The slack, electrical and clocks checks passed at both grades. The clock
report fails on a copy of the final DEF with the root delay cells bypassed
(register mean 1.482 ns, 2P leads 0.263 to 0.525 ns, 17 failures), and on
the final DEF with release 1.4's power table, in which 162 of the new clock
cells have no row. A second run from the floorplan with the final scripts
(3 min 11 s) gave the same final DEF and the same lists of resized cells. Routing left
no marker and no antenna violation in any stage. The flow took 4 min 11 s
from the tree step to the failed round 1 and 1 min 48 s from recovery to
the final database. Each power run took under 3 minutes, each slack run
just over 1 and each clocks run about 2.

Open
----

This run does not reach the power targets of release 1.5 (77.0 mW at
120 MHz, 95.0 mW at 150 MHz), which rest on the new RTL clock gates. The leaves
take 4.4 sinks on average, not 8. A trial with a span of 1,000 um filled them
no further, so the span does not bind. The 120 MHz setup slack fell by
0.26 ns, and the sign-off hold slack by 22 ps. No whole sign-off, equivalence
check, gate-level simulation, DRC, LVS or drop analysis was run, and the views
were not rebuilt.

Run 033: closure with the fill in
=================================

The flow from synthesis on the release 1.3 RTL was run at commit 30d4527 with
the pins of release 1.3 (``make route``, 2 min 54 s on eight cores, from the
floorplan). After detailed routing, the fill stage draws the metal fill
into the database (``10_fill``), and three repair rounds follow
(``10_eco_1`` to ``10_eco_3``). Each round extracts the filled layout,
repairs where the 150 MHz setup slack at the slow corner is under 0.07 ns or
the hold slack at the fast corner under 0.035 ns, takes the fill off the
changed cells and off the pin boxes of the nets to be routed again, routes
them, fills that area again and writes a clock report. The targets are those
of the ECO stage of release 1.2: period, uncertainty, derates, port budgets
and RTL are unchanged.

The router's own extraction gives, for the same routed layout:

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst setup, 150 MHz (ns)
     - Endpoints under 0.07 ns
     - Worst hold, fast (ns)
   * - routed, without fill (a round run on ``9_route.odb`` in build/eco-unfilled)
     - -0.055
     - 6
     - +0.073
   * - routed and filled, before round 1
     - -0.110
     - 17
     - +0.083
   * - after round 1
     - +0.074
     - 0
     - +0.083
   * - before rounds 2 and 3 (extracted again after the refill)
     - +0.081
     - 0
     - +0.083

The fill cost the worst path 55 ps in the router's view, on the predictor's
first accumulation stage, whose carry-save adder is the design's tightest
loop at 150 MHz::

    worst setup, func slow, before:
      -0.110  u_predictor.e1_sum[15]$_DFF_P_/D     from u_predictor.e0_taps[21]$_DFF_P_/Q
      -0.083  u_predictor.e1_carry[16]$_DFF_P_/D   from u_predictor.e0_taps[21]$_DFF_P_/Q
    worst setup, func slow, after:
       0.074  u_predictor.e1_sum[15]$_DFF_P_/D     from u_predictor.e0_taps[29]$_DFF_P_/Q
       0.079  u_predictor.e1_sum[14]$_DFF_P_/D     from u_predictor.e0_taps[29]$_DFF_P_/Q

Round 1 sized 20 cells up (eight inverters, four NOR2, three NAND2B, three
NAND2, one OR2 and one scan flop), added and moved none, routed 53 nets
again, and took off 3,948 fill shapes and drew 3,727 again, with no router
marker and no antenna violation. Rounds 2 and 3 found every class above its
target and copied the database. The worst hold paths are the memory test
collar's writes into CF2 (+0.083 ns) in every round.

After each round the clock report showed the 2P SRAM clock pins ahead of
the pixel clock's register mean by 0.987 ns (CS, RL0) to 1.016 ns (LB), at
least the 0.90 ns of the plan, with every BIST clock pin on its port's
functional clock net (``build/pnr/reports/clock_10_eco_1.rpt`` to
``clock_10_eco_3.rpt``).

The sign-off's slack on the final layout, with the fill in its parasitics
(``signoff run ... --only slack,electrical,clocks``): +0.120 ns setup at
150 MHz, +1.383 ns at 120 MHz, +0.082 ns hold, with the slack, electrical and
clocks checks passing at both grades. The whole sign-off of the same layout
is run 035, and the cost of the fill at each grade is there.

An earlier pass of the same flow, before the pins were fixed to those of
release 1.3, closed the same way (round 1: -0.041 ns to +0.075 ns with 14
cells sized up). Its pins differed from release 1.3 on 164 of 188 signal
pins, which the floorplan now takes from flow/pins.txt.

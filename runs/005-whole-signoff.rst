Run 005: whole sign-off of the frozen layout
============================================

``make signoff`` was run on commit 4a728bf, whose RTL, flow and constraints
are those frozen at commit 8440aef. It rebuilt nothing (the routed database of
run 004 was current), ran the whole sign-off in both modes at the slow,
typical and fast corners with extracted parasitics, and then the project's own
checks. The sign-off took about 21 minutes, of which DRC with the extra rules
took 1,029 s. An earlier whole run on the same layout (commit 8440aef) gave the
same figures and failed only ``record``, because runs/signoff.csv did not exist
yet; that run wrote it with ``--record``.

Excerpt of the sign-off summary::

    PASS  slack        36 of 36 items passed, 77 s
    PASS  clocks       16 of 16 items passed, 123 s
    PASS  gatesim      20 of 20 items passed, 193 s
    PASS  ir           2 of 2 items passed, 244 s
    PASS  mutants      2 of 2 items passed, 286 s
    PASS  rtl          7 of 7 items passed, 292 s
    PASS  lvs          11 of 11 items passed, 360 s
    PASS  drc          3 of 3 items passed, 1029 s
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS reindeer_det: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - scan_shift
   * - Setup slack, slow / typical / fast (ns)
     - +1.063 / +1.941 / +2.190
     - +7.034 / +7.550 / +7.847
   * - Hold slack, slow / typical / fast (ns)
     - +0.204 / +0.110 / +0.052
     - +0.314 / +0.177 / +0.085

The worst setup path is the CF1 read into the zone read-back register through
its tap multiplexer (``u_predictor.u_cf1.u_macro/A_DOUT[44]`` to
``u_predictor.zone_rd_data[0]``). The worst hold is at the fast corner in
functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock latency, skew, slew at typical
     - 1.588 ns, 0.214 ns, 55.7 ps
   * - Port registers from the mean arrival, pix_clk / hclk
     - 81 ps / 19 ps (limits 500 ps and 600 ps)
   * - Power on test=workload, typical corner
     - 82.7 mW (macros 38.0, sequential 26.5, clock 11.1, combinational 7.2)
   * - Static IR drop, VDD / VSS
     - 0.074% / 0.0755% (limit 3%)
   * - Cells, utilization, wire length
     - 38,494 placed cells, 663,473 um2, 56.5%, 2,085,553 um
   * - Router violations, DRC markers, LVS
     - 0, 0, clean
   * - Crossings
     - 388, every one under a listed scheme

Own checks after the sign-off: the clock report (pix_clk registers spread
over 202 ps at slow, SRAM clock pins 0.676 ns ahead of the mean), the floorplan
and scan check (all items pass, frozen outline held), the scan shift through
all eight chains of the final netlist (0 mismatches) and the four-state runs of
the RTL and the final netlist (no unknown control output after any reset).

Notes and what went unchecked: the IR drop is fed over every TopMetal1 strap
of the block as ideal supplies, so it leaves out the chip's own grid and feed
points; metal density was not checked and no metal fill is added; the strict
antenna deck of the kit's notes was not run (the sign-off's antenna check
passed); the SRAMs are black boxes in DRC and LVS; 85 of 18,756 compare points
of the rtl check rest on 20,000 random cycles rather than a proof.

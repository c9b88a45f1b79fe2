Run 001: trial synthesis and the choice of TAPS
===============================================

The full-size RTL of commit f3d817c was synthesized at the slow corner with
every TAPS value the specification allows, using the project's synthesis
script with only the parameter changed. Cells were counted by the sign-off
size check (``signoff run ... --only size``), which counts logic cells with
buffers and ties aside.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Logic cells
     - All cells
     - Registers
     - SRAMs
   * - 6
     - 26,599
     - 27,541
     - 5,072
     - 6
   * - 7
     - 28,631
     - 29,645
     - 5,301
     - 6
   * - 8
     - 30,638
     - 31,552
     - 5,518
     - 7
   * - 9
     - 32,240
     - 33,360
     - 5,747
     - 7
   * - 10
     - 34,585
     - 35,629
     - 5,964
     - 7

TAPS 8 comes nearest the planned 31,000 cells (362 under) and keeps the
seven SRAMs, since CF2 is needed only when the coefficient set exceeds the 128
bits of CF0 and CF1. TAPS stays at 8.

At TAPS 8 the netlist has 31,559 cells and 5,518 registers, 49 clock gates and
a standard-cell area of 522,223 um2. The synthesis estimate (ideal clocks,
wires by fan-out, before any repair) gave a worst slack of -1.033 ns and a
total of -72.3 ns on pix_clk. The worst paths run through the matched filter's
second stage, from the active signature registers through the products and
the six-term sum into the scores (``u_matched_filter.f2_score0[21]``,
-1.033 ns). An earlier synthesis of the same units, before the queue change
below, also showed ``evt_ready`` reaching the 32-bit transfer counter of the
event queue 17 cells deep behind its 3.75 ns input budget. The counter now
counts a registered transfer one cycle late, which takes ``evt_ready`` off the
adder. The matched filter and the predictor's stage E1 were left as they are,
because placement (run 003) shows every logic path with more slack than the
SRAM reads.

Not run: equivalence of the TAPS 6, 7, 9 and 10 netlists, which served only
for the count.

Run 027: power and drop during a memory test, and the power script's 11%
========================================================================

The power during a memory test is now measured by the sign-off's own power
and ir checks. The testbench prints ``FIGURE mbist_start_ns`` as
``mbist_start`` rises for the clean test of its ``+test=mbist`` run and
``FIGURE mbist_end_ns`` where it sees ``mbist_done`` high, and
signoff/reindeer_det_mbist.toml names that run at 6.667 ns as the 150 MHz
grade's workload, with those two figures as its window. It is run only as
``signoff run signoff/reindeer_det_mbist.toml --only power,ir
--out build/signoff-mbist``, with ``-D pnr=FOLDER`` for a layout in another
folder.

Both grade configurations take the two lines as bench figures, and their
record check failed on them (``2 figures are not in runs/signoff.csv``), so
each configuration was run with ``--only bench --record``. This added
``bench_mbist_start_ns`` and ``bench_mbist_end_ns`` (79,665 and 320,042 ns
at 8.333 ns, 64,207 and 256,531 ns at 6.667 ns) and changed no other figure.

The layout is that of release 1.2 (sources of commit ca0186d), rebuilt byte
for byte and copied into a folder of its own. Since commit b2c5449 the
testbench expects revision 0x02 in ID, which this layout does not have, and
its run fails on the final netlist with
``error at 343.7 ns: ID reads 52440801``. The configuration was therefore run
from the sources of release 1.2 (commit 22f5179), with the two FIGURE lines,
the configuration and the implementation part that it includes added::

   PASS  power        4 of 4 items passed, 204 s
           pass total: 31.19 mW on the run test=mbist,period_ns=6.667, mode func, corner typ_1p20V_25C
           note: activity is counted from 64207 to 256531 ns of the run's 825252
   PASS  ir           2 of 2 items passed, 286 s
           pass drop/VDD: 0.095083 % (at most 3), 1.14 mV at clkbuf_0_pix_clk (14.86, 301.908)
           pass drop/VSS: 0.083917 % (at most 3), 1.01 mV at clkbuf_leaf_3__00509_ (504.364, 1153.28)
   figures: power_mw=31.189 internal_power_mw=27.668 switching_power_mw=3.51 leakage_power_mw=0.010342
     clock_power_mw=6.1531 sequential_power_mw=10.757 combinational_power_mw=0.32228 macro_power_mw=13.956
     workload_ns=1.9232e+05 workload_energy_nj=5998.3 ir_drop_pct=0.095083 ir_drop_mv=1.141

The window covers the 28,843 cycles of the test. Pixels, bus requests and
queued events run alongside it as in the rest of the run.

The power script's 11%
----------------------

The power script of ``make test-power`` was run on the same layout over the
whole test, from 1,427 ns to 193,749 ns of its own testbench, which drives no
pixels and no bus. Its power step was also run on the activity of the
sign-off's testbench run over the sign-off's window, written by the
simulator, and the same script was run once more in OpenROAD, reading the DEF
in place of the router's database. Figures in mW at the typical corner:

.. list-table::
   :header-rows: 1

   * - Group
     - Sign-off
     - Script, own testbench
     - Script, sign-off's activity
     - Script in OpenROAD, sign-off's activity
   * - Clock
     - 6.15
     - 6.24
     - 6.24
     - 6.24
   * - Sequential
     - 10.76
     - 5.85
     - 5.91
     - 10.6
   * - Combinational
     - 0.322
     - 0.277
     - 0.323
     - 0.322
   * - SRAM macros
     - 13.96
     - 13.93
     - 13.96
     - 13.95
   * - Internal
     - 27.67
     - 22.72
     - 22.82
     - 27.54
   * - Switching
     - 3.51
     - 3.56
     - 3.60
     - 3.58
   * - Leakage
     - 0.0103
     - 0.0102
     - 0.0103
     - 0.0103
   * - Total
     - 31.19
     - 26.30
     - 26.43
     - 31.13

On the same activity the script reads 15.3% under the sign-off. The whole
gap of 4.76 mW lies in the internal power of the scan flops.
``sg13g2_sdfrbpq_1`` takes 9.74 mW in the sign-off and 5.25 mW in the script,
and ``sg13g2_sdfrbpq_2`` takes 0.85 and 0.49 mW, while the other cells read
0.09 mW higher in the script. The flops' switching power agrees, and so does
every other kind of cell within 0.05 mW. The pixels and bus requests of the
sign-off's run add only 0.13 mW in the script (26.43 against 26.30 mW).

A flop whose inputs hold still shows the cause.
``u_ahb_regs.sel_id$_DFF_PN0_`` costs 1.070 uW in the script and 2.158 uW in
the sign-off. The kit's Liberty gives this flop's CLK pin seven internal power
tables under ``when`` conditions and one without a condition. The router
costs the pin from the table whose condition holds,
``(!D * RESET_B * !SCE * !Q)``, which gives 1.070 uW at the pin's 0.03 ns
slew and 50 MHz. OpenROAD and the sign-off add the unconditioned table at
every edge as well, 1.088 uW more. The same script in OpenROAD is within 0.2%
of the sign-off.

The same split gives the 11% on the workload. On the activity of the
testbench's workload run at 6.667 ns the script gives 93.23 mW in the router
and 105.01 mW in OpenROAD, against the sign-off's 105.06 mW (run 025), which
is 11.3% under. Sequential power is 21.7 and 33.4 mW, and every other group
agrees within 0.1 mW. The gap is smaller than in a test because the clock pins
of the flops take a smaller share of the workload's power.

The script also set its window wrongly. It passed ``TEST_POWER_FROM_NS`` to
the simulator, which takes the start in picoseconds, so the window of run 025
began at 20 ns, in reset, and not at 20 us. ``make test-power`` with the
start at 1,427 ns gave 26.09 mW for the same reason, against 26.30 mW with the
start given in picoseconds.

Power script retired
--------------------

The script's power figures were retired and not fixed. The fault lies in how
the router costs a pin, not in the script, so a fix means costing in OpenROAD,
which would repeat the sign-off's power check with another stimulus, other
port loads and other parasitics. The sign-off now measures the test itself.
``make test-power`` keeps the drop with the chip's feed plan. It reads the
per-instance power and ``power_mw`` of the sign-off's run in
``TEST_POWER_SIGNOFF`` (build/signoff-mbist), checks that the run judged the
DEF of ``PNR``, and runs ``make ir-feed`` with them. The power testbench, the
power script and its two recipes were removed.

.. list-table::
   :header-rows: 1

   * - Figure, 150 MHz, release 1.2 layout
     - Before (power script, run 025)
     - After (sign-off)
   * - Power during a test
     - 26.3 mW (20 ns to 174.7 us)
     - 31.19 mW (the whole test)
   * - Drop fed over every strap, VDD and VSS
     - not measured
     - 1.14 mV, 1.01 mV
   * - Drop with the feed plan, VDD and VSS
     - 1.91 mV, 1.22 mV
     - 1.97 mV, 1.32 mV

Excerpt of ``make test-power`` with the sign-off's run::

   case   net   rows pitch_um feeds  drop_mv drop_pct    x_um    y_um  instance
   4      VDD      4    328.9   104     1.97    0.164    11.0   302.4  FILLER_76_0 pass
   4      VSS      4    328.9   104     1.32    0.110   504.4  1153.3  clkbuf_leaf_3__00509_ pass
   plan 4: limit 10.8 mV, 0 nets over it

``make test-power`` was seen to stop with a missing run folder, with a
missing layout and with a report whose inputs name another DEF.

Not covered: the configuration has not run on a layout of bb35659 or later,
and on the release 1.2 layout it can only run from the sources of that
release. The test was not measured at 120 MHz, and the layout of release 1.1
was not run again. The sign-off leaves out glitch power. Which reading of the
Liberty is right was not settled here, and the sign-off's is the one recorded.

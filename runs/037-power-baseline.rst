Run 037: power baseline of release 1.4
======================================

Release 1.5 is to lower the workload's power to at most 77.0 mW at 120 MHz and
95.0 mW at 150 MHz. This record splits the power of release 1.4 so that each
change of release 1.5 can be set against the part it acts on. Every figure in
the sign-off's reading comes from release 1.4's whole sign-off, run 035: the
per-instance table of its power check and the netlist of the layout it
judged, at both grades on the same layout. The figures are at the typical
corner (1.2 V, 25 C) on the activity of the testbench's workload run.

``make power-split SIGNOFF_POWER=<sign-off folder>`` places every instance in
one group, and traces each flop's clock pin back through buffers and
inverters to a clock gate or a clock port. A clock tree cell's level is the
number of buffers, inverters and clock gates from the port up to and
including the cell. ``make power-router`` costs the same layout in the router
on the same inputs, and ``make load-rates`` counts in an RTL simulation how
often each register bank loads.

Power by group
--------------

The groups add up to the sign-off's ``power_mw`` to the sixth decimal
(85.237446 and 105.704389 mW), and to its internal, switching and leakage
figures as well. The sign-off's clock figure (12.341 and 15.209 mW) is the
clock buffers and the clock gates together, and its sequential,
combinational and macro figures are the flops, the other logic and the SRAM
macros.

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - 120 MHz (mW)
     - 150 MHz (mW)
   * - SRAM macros
     - 7
     - 37.960
     - 47.389
   * - Flops
     - 6,089
     - 27.502
     - 33.827
   * - Clock buffers and inverters
     - 1,883
     - 12.112
     - 14.922
   * - Clock gates
     - 57
     - 0.229
     - 0.286
   * - Other logic and buffers
     - 32,258
     - 7.434
     - 9.280
   * - Fill, antenna, tie and spare cells
     - 80,275
     - 0.000
     - 0.000
   * - Total
     - 120,569
     - 85.237
     - 105.704

Internal power is 72.44 and 89.83 mW of the totals, switching 12.79 and
15.86 mW, and leakage 0.010 mW. The flops take 27.50 mW at 120 MHz, and
25.77 mW of it is internal power.

Flops by clock
--------------

Every flop was reached from a clock port. The 57 gates are all on the
``pix_clk`` tree, and ``hclk`` has none.

.. list-table::
   :header-rows: 1

   * - Clock class
     - Flops
     - 120 MHz (mW)
     - 150 MHz (mW)
   * - ``pix_clk``, ungated
     - 808
     - 4.186
     - 5.231
   * - ``pix_clk``, behind one of the 57 gates
     - 4,325
     - 21.258
     - 26.538
   * - ``hclk``, ungated
     - 956
     - 2.058
     - 2.058

The largest gated classes are the residual lines' ``u_gate_l3`` (291 flops,
2.23 mW), the predictor's ``u_bank_gate`` (294, 1.58 mW) and the line
buffer's ``u_w_gate`` (223, 1.44 mW). ``make power-split`` lists every gate.

Seldom-loading banks
--------------------

The load rate is the share of the bank's clock cycles in which its load
condition is true. It was counted in the testbench's workload run
(``+test=workload``) by a probe compiled as a second top beside the locked
testbench, which reads the conditions by hierarchical names. The run lasts
332,724 ns with 39,924 ``pix_clk`` and 16,636 ``hclk`` cycles at 8.333 ns,
and 266,524 ns with 39,971 and 13,326 at 6.667 ns. No condition was ever
unknown. The load counts are the same at both periods, so the rates below
are given at 8.333 ns. Power is that of the bank's flops alone in the
sign-off's reading. Its hold multiplexers are synthesized into unnamed cells
and stay in the other logic.

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - Clock
     - Loads
     - Rate
     - 120 MHz (mW)
     - 150 MHz (mW)
   * - ``u_config_sync.next_set``
     - 253
     - ``pix_clk``
     - 2
     - 0.0050%
     - 1.306
     - 1.632
   * - ``u_config_sync.frame_set``
     - 253
     - ``pix_clk``
     - 4
     - 0.0100%
     - 1.308
     - 1.635
   * - ``u_config_sync.pix_event_count``, ``pix_drop_count``,
       ``pix_frame_count``
     - 96
     - ``pix_clk``
     - 1
     - 0.0025%
     - 0.495
     - 0.618
   * - ``u_config_sync.pix_zone_data``
     - 18
     - ``pix_clk``
     - 0
     - 0
     - 0.092
     - 0.115
   * - ``u_config_sync.zone_rd_zone``, ``zone_rd_tap``
     - 9
     - ``pix_clk``
     - 0
     - 0
     - 0.047
     - 0.058
   * - ``u_config_sync.pending_set``
     - 253
     - ``hclk``
     - 1
     - 0.0060%
     - 0.545
     - 0.545
   * - ``u_config_sync.hold_set``
     - 253
     - ``hclk``
     - 2
     - 0.0120%
     - 0.545
     - 0.545
   * - ``u_config_sync.snapshot_event_count``, ``snapshot_drop_count``,
       ``snapshot_frame_count``
     - 96
     - ``hclk``
     - 1
     - 0.0060%
     - 0.207
     - 0.207
   * - ``u_config_sync.zone_data``
     - 18
     - ``hclk``
     - 0
     - 0
     - 0.039
     - 0.039
   * - ``u_config_sync.zone_sel_hold``
     - 9
     - ``hclk``
     - 0
     - 0
     - 0.019
     - 0.019
   * - ``u_ahb_regs.zone_init``, any of the eight entries
     - 144
     - ``hclk``
     - 8
     - 0.0481%
     - 0.310
     - 0.310
   * - ``u_ahb_regs.sig0``, ``sig1``
     - 96
     - ``hclk``
     - 2 each
     - 0.0120% each
     - 0.208
     - 0.208
   * - ``u_ahb_regs.thresh``, ``step``, ``detect_en``, ``zone``, ``tap``
     - 22
     - ``hclk``
     - 1, 1, 3, 0, 0
     - at most 0.0180%
     - 0.048
     - 0.048
   * - ``u_detector.active_det_en``, ``active_thresh``
     - 9
     - behind ``u_gate_c1``
     - 4
     - 0.0100%
     - 0.045
     - 0.057
   * - ``u_pixel_input.frame_count``, lower and upper half
     - 32
     - behind ``u_p1_gate``
     - 4, 0
     - 0.0100%, 0
     - 0.155
     - 0.194
   * - ``u_event_queue.event_count``, lower and upper half
     - 32
     - ``pix_clk``
     - 49, 0
     - 0.1227%, 0
     - 0.158
     - 0.197
   * - ``u_event_queue.drop_count``
     - 32
     - ``pix_clk``
     - 0
     - 0
     - 0.165
     - 0.206
   * - Sum of the banks above
     - 1,625
     -
     -
     -
     - 5.692
     - 6.633
   * - ``u_predictor.retiring``
     - 144
     - behind ``u_bank_gate``
     - 11,836
     - 29.65%
     - 0.774
     - 0.966

The conditions are those of the RTL. A bank of the pixel side loads on
``apply_take``, ``frame_start``, ``snapshot_take``, ``zone_read_answer`` or
``zone_read_take``, and one of the fabric side on ``cmd_apply``, on
``hold_reset`` or an apply start with an APPLY pending, on the snapshot and
zone read acknowledges, on ``zone_read_start`` or on the register write of
its own select and byte lanes. The detector's active copies count the
cycles in which they take a new frame's value (``advance`` with ``q_live``
and ``q_sof``), though in release 1.4 they load at every ``advance``. The
drop count counts the cycles with a drop to add below bit 31. The retiring
bank counts ``advance`` with a swap or a hit on the retiring zone, which
makes it no seldom-loading bank. ``advance`` itself is true in 94.90% of the
``pix_clk`` cycles (94.79% at 6.667 ns), which bounds what the pipeline's
gates can save.

Clock tree
----------

The ``pix_clk`` tree has 1,708 buffers and inverters and the 57 gates in 13
levels, and the ``hclk`` tree 175 buffers in 5 levels. A leaf buffer drives
no other buffer of its tree, and its sinks are flop clock pins, gate clock
pins and SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Leaf buffers
     - Sinks, min, mean, max
     - Leaves with one or two sinks
   * - ``pix_clk``
     - 1,346
     - 1, 3.9, 8
     - 308
   * - ``hclk``
     - 147
     - 4, 6.5, 8
     - 0

.. list-table::
   :header-rows: 1

   * - Levels of ``pix_clk``
     - Cells
     - 120 MHz (mW)
     - 150 MHz (mW)
   * - 1 to 8
     - 108
     - 1.353
     - 1.691
   * - 9 and 10
     - 153
     - 2.116
     - 2.643
   * - 11
     - 401
     - 3.009
     - 3.757
   * - 12
     - 922
     - 4.148
     - 5.179
   * - 13
     - 181
     - 0.903
     - 1.128

The gates sit at levels 8 to 11. The ``hclk`` tree takes 0.811 mW at both grades, 0.565 mW of it in its 147
leaves. Level 12 of ``pix_clk`` holds 501 ``sg13g2_buf_2`` and 231
``sg13g2_buf_1`` (2.31 mW at 120 MHz).

The router's reading
--------------------

``scripts/power_router.tcl`` reads in the router the database of the layout
(``11_final.odb``), the same Liberty files as the sign-off (the platform's
``sg13g2_stdcell_typ_1p20V_25C.lib`` and the sign-off's copies of the two
SRAM Liberty files of the typical corner), the sign-off's typical SPEF, its
port loads (``ports.sdc``, the only constraints its power check reads) and
its activity. Every one of the 149,858 ports and pins took the sign-off's
activity. The script reads the activity lines itself and sets each with
``set_power_activity``, because the file's own loop calls a timer command
that the router lacks. Reading the DEF in place of the database gives the
same figures.

The two readings differ in how they cost a clock pin. The sign-off (OpenROAD)
charges the Liberty's unconditioned internal power table of a flop's clock
pin at every edge, besides the table whose ``when`` condition holds. The
router charges only the conditioned table (run 027).

.. list-table::
   :header-rows: 1

   * - Group
     - Sign-off, 120 MHz
     - Router, 120 MHz
     - Sign-off, 150 MHz
     - Router, 150 MHz
   * - SRAM macros
     - 37.960
     - 37.960
     - 47.389
     - 47.389
   * - Flops
     - 27.502
     - 17.760
     - 33.827
     - 21.920
   * - Clock buffers and inverters
     - 12.112
     - 12.112
     - 14.922
     - 14.922
   * - Clock gates
     - 0.229
     - 0.229
     - 0.286
     - 0.285
   * - Other logic and buffers
     - 7.434
     - 7.350
     - 9.280
     - 9.175
   * - Total
     - 85.237
     - 75.411
     - 105.704
     - 93.692

The router reads 11.5% under the sign-off at 120 MHz and 11.4% under at
150 MHz. Switching and leakage agree to the last digit, and the internal
power of the flops accounts for 9.74 and 11.91 mW of the gaps of 9.83 and
12.01 mW. The rest is internal power of other logic (0.08 and 0.10 mW). A
flop costs about half in the router (``u_ahb_regs.sel_id$_DFF_PN0_``, 1.067
against 2.152 uW), so the saving of a gate on a bank can be expected to read
about twice as large in the sign-off's reading as in the router's. The seldom-loading banks above take
2.84 and 3.31 mW in the router's reading.

Memory test
-----------

The power during a memory test was measured at 150 MHz only up to now (run
027). The new configuration signoff/reindeer_det_mbist_120.toml takes the
120 MHz grade's constraints (signoff/reindeer_det.grade.toml, split out of
signoff/reindeer_det.toml for it) and the bench's ``+test=mbist`` run at
8.333 ns over the clean test's window. On the release 1.4 layout::

   signoff run signoff/reindeer_det_mbist_120.toml --only power,ir --out build/signoff-mbist-120
   PASS  power        4 of 4 items passed, 208 s
           note: activity is counted from 79665 to 320042 ns of the run's 1.03035e+06
   PASS  ir           2 of 2 items passed, 282 s
   figures: power_mw=25.429

The test takes 25.43 mW at 120 MHz, against 31.06 mW at 150 MHz (run 035).
``make mbist-power`` now runs both grades.

Run times
---------

Each of these ran on one core. ``make power-split`` took 3 s, the router's
reading 3 s, and ``make load-rates`` under 1 s at each period.

Checks on bad inputs
--------------------

``scripts/power_split.py`` stopped with a message and exit 1 on a missing
instances table, on an instances table cut within a line
(``instances.tsv:82863: 2 fields, 6 expected``), on a netlist without the
flop ``u_ahb_regs.sel_id$_DFF_PN0_`` (``1 instances of the power table are not
in the netlist``), on a netlist cut within a statement and on a cell of no
known kind. ``make power-router`` stopped on a missing activity file, on an
activity file cut within a line and on one cut at a line end
(``29858 pins have no activity``). ``make load-rates LOAD_RATE_TEST=nosuch``
stopped on the testbench's failure.

Not covered
-----------

The names of the layout give a unit to flops, gates and macros only. The
32,258 cells of other logic and the clock tree's buffers carry no unit, so
the report's unit table holds them in two rows of their own, and the cost of
a bank's hold multiplexers was not measured. The load rates come from the
RTL simulation of the workload run alone, and the other testbench runs were
not counted. The sign-off's activity covers 39,923 ``pix_clk`` cycles of the
same run. No sign-off was run here, and which reading of the Liberty is right
was not settled. The router's reading uses the sign-off's activity, SPEF and
port loads, so it leaves out any difference that the router's own extraction
or a clock definition would make.

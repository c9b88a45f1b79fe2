Run 011: post-route ECO stage
=============================

Repair used to end at global routing, and the detailed routes went straight to
the finishing step. ``make eco`` now runs ``flow/eco.tcl`` between them. It
reads ``9_route.odb``, extracts it with the platform's rules and reads the
result at the slow corner (capacitance x1.12) and the fast corner (x0.88).
Both modes run in one router session as four scenes, ``func`` and
``scan_shift`` at each corner, under the committed constraints. Sessions with
one mode each gave the same worst setup and hold slack in every scene, within
0.1 ps.

A class is repaired only when it is below its target, in this order: slew,
capacitance and fanout (slow corner), setup (slow corner), hold (fast corner).
The repairs size and buffer only. The stage stops if a register or the source
of a scan input changes. Unchanged cells are locked around detailed placement,
the wires of every net whose pins changed or moved are removed, and the
incremental global route and detailed routing follow. The layout is then
extracted again. ``reports/eco.rpt`` gives each class before and after, and
what was changed. The stage exits non-zero when a class is left below target
or when routing markers or antenna violations appear. When no class is below
target, ``10_eco.odb`` is a byte copy of ``9_route.odb``. The finishing step
now reads ``10_eco.odb`` and saves ``11_final.odb``.

The runs were made on the working tree of 3422d5e with this record's scripts, which commit afae388 added,
each in its own layout folder, with the router at 8 threads on CPUs 0 to 3.

Targets
-------

The margins come from the main routed layout, read endpoint by endpoint in the
stage and in the sign-off (run 010 figures). At the fast corner, the 1,622
hold endpoints under 0.15 ns read from 18 ps lower to 29 ps higher in the
stage than in the sign-off (median +3 ps). At the slow corner, the 362 setup
endpoints under 1.6 ns read from 134 ps lower to 72 ps higher (median -56 ps).
The largest setup gaps are at the CF1 capture flops. The router's extraction
of the same layout holds 2.9% more capacitance in total than the sign-off's
(7.7% at the median net). The cause of the remaining gaps was not isolated.

The hold target is therefore 0.035 ns at the fast corner. That covers the 29
ps by which the stage can read hold too high, plus the 6 ps by which flat
timing at the top reads a block's hold worse. The margin of 0.03 ns that left
nothing at sign-off in the closing notes was aimed at before routing, and
routing then used it up. This stage measures after rerouting. The setup target
is 0.08 ns at the slow corner, over the 72 ps gap. Today the stage reads setup
+1.0125 ns and hold +0.0522 ns, so both targets hold. ``ECO_HOLD_MARGIN`` and
``ECO_SETUP_MARGIN`` on make's command line override the targets and count as
stage inputs.

Trials
------

**Hold.** ``make eco ECO_HOLD_MARGIN=0.08`` on a copy of the main
``9_route.odb``. Five endpoints were under 0.08 ns. The repair added 271
buffers and resized 14 cells, and took the worst fast-corner hold to 0.1195 ns.
It also padded many other short register-to-register paths, at data and scan
inputs, to about 0.12 ns, so it overshot the target. 550 nets were rerouted. Detailed
routing started with 54 violations and ended with 0.

**Downsize.** ``scripts/eco_trial_downsize.tcl`` takes a copy of the main
``9_route.odb`` and downsizes 13 cells to drive 1. Twelve are the cells of the
worst setup path (to ``u_matched_filter.f2_score0[21]``) with a drive above 1.
The thirteenth is the most heavily loaded driver on the setup paths within 1 ns
of the worst (``rebuffer2392``, 0.29 pF nominal). Their nets are rerouted clean.
The script is run by the router with ``PNR_DIR`` set to the trial folder. The
sign-off reads setup +0.721 ns on the result. Downsizing along the worst path
cannot make setup negative here, because after this step every cell on it is at
drive 1. The stage was therefore run with ``ECO_SETUP_MARGIN=0.8``. It resized
three cells and rerouted six nets.

.. code-block:: text

   class        unit   worst before total before   below  worst after  total after   below
   setup        ns           0.6152       0.0000       2       0.8056       0.0000       0
   hold         ns           0.0522       0.0000       0       0.0522       0.0000       0
   resized sg13g2_inv_1 to sg13g2_inv_2                         1
   resized sg13g2_nor2_1 to sg13g2_nor2_2                       1
   resized sg13g2_buf_1 to sg13g2_buf_4                         1

.. list-table::
   :header-rows: 1

   * - Run
     - Targets (setup, hold, ns)
     - Stage setup before, after (ns)
     - Stage hold before, after (ns)
     - Cells added, resized
     - Nets rerouted
     - Markers, antennas
     - Result
   * - main layout
     - 0.08, 0.035
     - 1.0125, same
     - 0.0522, same
     - none
     - none
     - not rerouted
     - pass, byte copy
   * - hold trial
     - 0.08, 0.08
     - 1.0125, 1.0125
     - 0.0522, 0.1195
     - 271, 14
     - 550
     - 0, 0
     - pass
   * - downsize trial
     - 0.8, 0.035
     - 0.6152, 0.8056
     - 0.0522, 0.0522
     - 0, 3
     - 6
     - 0, 0
     - pass
   * - unreachable target
     - 2.0, 0.035
     - 1.0125, 1.2005
     - 0.0522, 0.0522
     - 0, 136
     - 384
     - 0, 0
     - FAIL, exit 1, no database

Sign-off
--------

``signoff run ... -D pnr=FOLDER --only slack,electrical -j 4`` passed both
checks on the main layout after the stage, on the downsized input, and on both
trial results. Each run took 69 to 93 s. The main layout gave the run 010
figures again, because ``final.def`` and ``final.v`` after the stage are
byte-identical to those of build/pnr. No slew, capacitance or fanout limit is
broken in any of them.

.. code-block:: text

   hold/func/fast_1p32V_m40C: 0.11257 ns (at least 0), u_pixel_input.p1_line[5]$_DFFE_PP0P_/Q to u_residual_lines.l0_res[5]$_DFF_P_/SCD
   setup/func/slow_1p08V_125C: 0.89467 ns (at least 0), u_matched_filter.active_sig0[42]$_DFFE_PP_/Q to u_matched_filter.f2_score0[21]$_DFF_P_/D

.. list-table:: Stage against sign-off, worst of both modes
   :header-rows: 1

   * - Layout
     - Setup, stage (ns)
     - Setup, sign-off (ns)
     - Hold fast, stage (ns)
     - Hold fast, sign-off (ns)
   * - main layout
     - 1.0125
     - 1.0634
     - 0.0522
     - 0.0524
   * - hold trial, after
     - 1.0125
     - 1.0633
     - 0.1195
     - 0.1126
   * - downsize trial, input
     - 0.6152
     - 0.7210
     - 0.0522
     - 0.0524
   * - downsize trial, after
     - 0.8056
     - 0.8947
     - 0.0522
     - 0.0524

The stage reads the worst setup slack 51 to 106 ps lower than the sign-off.
Hold agrees within 0.2 ps on the main layout and reads 6.9 ps higher after the
hold trial, which is inside the 29 ps allowed for in the hold target.

The sign-off's frozen check was also run on both trials, from a scratch
configuration outside the repository that adds a ``[frozen]`` section to the
project's (``keep`` = ports, logic, clock_tree, placement, pins, pin_order,
outline). The start was the main ``final.def`` for the hold trial and the
downsized input for the other. All seven items passed in both, so only sizes
and buffers differ, every register keeps its name, the clock trees are
unchanged and no start cell moved. Its cell counts equal the stage's, and its
588 rerouted nets compare with the 585 nets whose wires the stage saw change.

.. code-block:: text

   hold trial:     cells_added=271 cells_removed=0 cells_resized=14 cells_moved=0 nets_rerouted=588
   downsize trial: cells_added=0 cells_removed=0 cells_resized=3 cells_moved=0 nets_rerouted=6

On the main layout it stopped with "frozen.start is the final layout itself",
which is expected for a byte copy.

``make scan-sim`` passed on the final netlists of both trials (5,518 flops in 8
chains, 0 mismatches), and the chains traced from the hold trial's netlist list
the same flops in the same order as those of the main layout.

Checks seen failing
-------------------

``ECO_SETUP_MARGIN=2.0`` cannot be reached by sizing. The stage resized 136
cells, left 558 endpoints under 2.0 ns, wrote ``result: FAIL, setup below
target`` and exited 1 without ``10_eco.odb``. Three scratch copies of the
stage, which are not committed, were run with the hold target at 0.08 ns. One
deleted a register after the repairs and stopped with "the repairs changed the
registers". One swapped the scan inputs of two flops and stopped with "the
repairs changed the scan chains". One routed with no iterations and left 62
markers. It wrote ``result: FAIL, 62 routing markers`` with no figures after,
because extraction refuses shorts, and exited 1.

Repeats
-------

Both trials were repeated in fresh folders and gave byte-identical
``10_eco.odb`` files and reports (the downsize trial three times).

Not checked
-----------

Only the slack, electrical and frozen checks of the sign-off were run on the
trial layouts. Their DRC, LVS, antenna, equivalence and four-state runs were
not made, and no GDS or views were built from them. The antenna branch of the
stage's failure was not seen to fail. The stage does not read the typical
corner, which the sign-off also judges. The project's sign-off configuration
has no ``[frozen]`` section, so ``make signoff`` does not compare a layout
with its start after an ECO.
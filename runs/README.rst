Runs
====

Each run that decided something has a record in this folder. Figures are at
the slow corner (1.08 V, 125 C) with 5% derates and the setup uncertainty of
the constraints, unless a record says otherwise. Runs before clock tree
synthesis use ideal clocks, so hold is not judged there.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - pix_clk WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Area (um2)
   * - `001 <001-trial-synthesis.rst>`_
     - f3d817c
     - synthesis, TAPS 6 to 10
     - -1.033 (estimate)
     - -72.3 (estimate)
     - not judged
     - not run
     - not run
     - 522,223 cells, 754,068 macros
   * - `002 <002-channel-mouth.rst>`_
     - before f3d817c
     - global route trials
     - not judged
     - not judged
     - not judged
     - 149, 82, 3, 5
     - not run
     - not recorded
   * - `003 <003-placement.rst>`_
     - 9436e2c
     - placement, scan stitched
     - +0.707
     - 0.000
     - not judged
     - not run
     - not run
     - core 2,506,920; cells 637,555
   * - `004 <004-clock-tree-and-routing.rst>`_
     - fbb1bfa
     - routed, GDS
     - +1.13 (router)
     - 0.000
     - +0.07 (router)
     - none
     - 0 router markers
     - cells 663,473
   * - `005 <005-whole-signoff.rst>`_
     - 4a728bf
     - whole sign-off, SIGNOFF PASS
     - +1.063
     - 0.000
     - +0.052 (fast)
     - none
     - 0
     - die 2,577,420.5; cells 663,473
   * - `006 <006-own-checks.rst>`_
     - 9436e2c to 7b6684a
     - own checks on bad inputs
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
   * - `007 <007-mutants.rst>`_
     - a80aa54
     - mutants and coverage, eleven runs
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
   * - `008 <008-density.rst>`_
     - 4a728bf
     - density rules on the routed GDS
     - not judged
     - not judged
     - not judged
     - not judged
     - density under the minimum on every metal
     - not judged
   * - `009 <009-strict-antenna.rst>`_
     - 4a728bf
     - stricter antenna deck on the routed GDS
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 antenna markers
     - not judged
   * - `010 <010-signoff-eleven-runs.rst>`_
     - 9209d56
     - whole sign-off, SIGNOFF PASS
     - +1.063
     - 0.000
     - +0.052 (fast)
     - none
     - 0
     - die 2,577,420.5; cells 663,473
   * - `011 <011-eco-stage.rst>`_
     - 3422d5e (working tree)
     - post-route ECO stage, no-op and two trials
     - +1.063 (no-op), +0.895 (downsize trial)
     - 0.000
     - +0.052 (no-op), +0.113 (hold trial)
     - not judged
     - 0
     - not judged
   * - `012 <012-spares-and-metal-eco.rst>`_
     - 3422d5e (working tree)
     - routed with spare cells, metal-only ECO trial
     - +1.115
     - 0.000
     - +0.040 (fast)
     - 3 tracks on 2 edges (global)
     - 0
     - cells 673,269
   * - `013 <013-mutants-and-ratios.rst>`_
     - cff37a8 (working tree)
     - odd lines, clock ratios, mutants and coverage, twelve runs
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
   * - `014 <014-ir-share.rst>`_
     - 3422d5e (working tree), cdc0130
     - static drop with TopMetal2 feeds
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 1.72 mV at a 328.9 um feed pitch (final layout)
   * - `015 <015-fill.rst>`_
     - 3422d5e (working tree), c7ab813 (working tree)
     - fill trials with the kit's generator and a denser metal fill
     - +0.625 (fill bound, final layout)
     - not judged
     - +0.052 (fast, fill bound)
     - not judged
     - density clean with the denser metal fill, no DRC marker added
     - not judged
   * - `016 <016-hand-off-views.rst>`_
     - 1553bcc (working tree)
     - hand-off views and their checks
     - +1.063 (views' SDC)
     - not judged
     - +0.053 (views' SDC)
     - not judged
     - not judged
     - not judged
   * - `017 <017-mutant-25-proof.rst>`_
     - 3422d5e (working tree)
     - proof of mutant 25 at its module
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
   * - `018 <018-signoff-final-layout.rst>`_
     - 707c8b0
     - whole sign-off of the final layout, SIGNOFF PASS
     - +1.115
     - 0.000
     - +0.040 (fast)
     - none
     - 0
     - die 2,577,420.5; cells 673,269
   * - `019 <019-release-signoff.rst>`_
     - 9e8188c
     - release sign-off from a clean checkout, SIGNOFF PASS
     - +1.115
     - 0.000
     - +0.040 (fast)
     - none
     - 0
     - die 2,577,420.5; cells 673,269
   * - `020 <020-memory-test.rst>`_
     - 919e687 to 7a3a89c
     - memory test RTL, testbench, coverage and mutants
     - -0.763 (estimate)
     - -55.2 (estimate)
     - not judged
     - not run
     - not run
     - 33,250 cells
   * - `021 <021-memory-test-layout.rst>`_
     - 7a3a89c
     - layout with collars, power and drop during a test
     - +1.14 (router)
     - 0.000
     - +0.08 (router)
     - none
     - 0 router markers
     - 58% cell utilization
   * - `022 <022-signoff-release-1-1.rst>`_
     - 9976823
     - whole sign-off of the release 1.1 layout, SIGNOFF PASS
     - +1.076
     - 0.000
     - +0.055 (fast)
     - none
     - 0
     - die 2,577,420.5; cells 703,864
   * - `023 <023-release-1-1-signoff.rst>`_
     - cb30026
     - release sign-off from a clean checkout, SIGNOFF PASS
     - +1.076
     - 0.000
     - +0.055 (fast)
     - none
     - 0
     - die 2,577,420.5; cells 703,864
   * - `024 <024-speed-grade-150.rst>`_
     - 65ae82b to ca0186d
     - 150 MHz RTL, 2P clock lead, trial layouts
     - -0.540 before, +0.115 after (150 MHz)
     - -84.8 before, 0.000 after
     - +0.082 (fast)
     - 8 edges over the adjusted capacity, with free tracks
     - 0 router markers
     - 33,993 cells (synthesis)
   * - `025 <025-signoff-release-1-2.rst>`_
     - ca0186d
     - whole sign-off of both grades, SIGNOFF PASS each
     - +0.115 (150 MHz), +1.408 (120 MHz)
     - 0.000
     - +0.082 (fast)
     - none
     - 0
     - die 2,577,420.5; cells 729,267
   * - `026 <026-release-1-2-signoff.rst>`_
     - 22f5179
     - release sign-off of both grades from a clean checkout, SIGNOFF PASS each
     - +0.115 (150 MHz), +1.408 (120 MHz)
     - 0.000
     - +0.082 (fast)
     - none
     - 0
     - die 2,577,420.5; cells 729,267
   * - `027 <027-memory-test-power.rst>`_
     - bb35659 (working tree), sources of 22f5179
     - power and drop during a memory test at 150 MHz, sign-off
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 31.19 mW, 1.97 mV with the feed plan
   * - `028 <028-metal-eco-release-1-3.rst>`_
     - 1243991 to 95fe434
     - release 1.2 base rebuilt, metal-only ECO of release 1.3, flow from
       synthesis on the patched RTL
     - +0.115 (150 MHz), +1.408 (120 MHz); cones +0.632 and +2.248
     - 0.000
     - +0.082 (fast)
     - none
     - 0 router markers
     - die 2,577,420.5; 6 spares wired, 20 nets routed again
   * - `029 <029-signoff-release-1-3.rst>`_
     - 9aa5acb
     - whole sign-off of the ECO layout at both grades, SIGNOFF PASS each
     - +0.115 (150 MHz), +1.408 (120 MHz)
     - 0.000
     - +0.082 (fast)
     - none
     - 0
     - die 2,577,420.5; cells 729,267
   * - `030 <030-release-1-3-signoff.rst>`_
     - a1602ea
     - release sign-off of both grades from a fresh clone, SIGNOFF PASS each
     - +0.115 (150 MHz), +1.408 (120 MHz)
     - 0.000
     - +0.082 (fast)
     - none
     - 0
     - die 2,577,420.5; cells 729,267
   * - `031 <031-extraction-with-fill.rst>`_
     - 30d4527
     - extraction with and without fill in five forms; sign-off trials of two
     - not judged
     - not judged
     - not judged
     - none
     - 0 (trials, with extra rules)
     - nets beside fill +8.39%
   * - `032 <032-fill-and-density.rst>`_
     - 30d4527
     - fill stage, Activ fill, density report
     - not judged
     - not judged
     - not judged
     - none
     - 0 Activ:filler markers
     - fill 238,025 metal and 7,652 Activ shapes
   * - `033 <033-closure-with-fill.rst>`_
     - 30d4527
     - repair rounds on the filled layout
     - +0.120 (150 MHz), +1.383 (120 MHz)
     - 0.000
     - +0.082 (fast)
     - none
     - 0 router markers
     - 20 cells sized up
   * - `034 <034-chip-fill-frame.rst>`_
     - 30d4527
     - test frame of the chip's fill, with and without the markers
     - not judged
     - not judged
     - not judged
     - none
     - 0 outside the SRAMs
     - TopMetal2 fill 47.65%
   * - `035 <035-signoff-release-1-4.rst>`_
     - a2bd492
     - whole sign-off of the filled layout at both grades, SIGNOFF PASS each
     - +0.120 (150 MHz), +1.383 (120 MHz)
     - 0.000
     - +0.082 (fast)
     - none
     - 0, extra rules included
     - die 2,577,420.5; cells 729,050
   * - `036 <036-release-1-4-signoff.rst>`_
     - 0c52a48
     - release sign-off of both grades from a fresh clone, SIGNOFF PASS each
     - +0.120 (150 MHz), +1.383 (120 MHz)
     - 0.000
     - +0.082 (fast)
     - none
     - 0
     - die 2,577,420.5; cells 729,050
   * - `037 <037-power-baseline.rst>`_
     - 0c52a48
     - power of release 1.4 split by group, bank, clock class and tree level, both readings; memory test at 120 MHz
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - 85.24 mW (120 MHz), 105.70 mW (150 MHz)
   * - `038 <038-lean-clock-tree.rst>`_
     - c3c95c2 (RTL)
     - leaner clock tree and sizing recovery on the release 1.4 netlist, to the final database; power, slack, electrical and clocks checks
     - +0.114 (150 MHz), +1.127 (120 MHz)
     - 0.000
     - +0.060 (fast)
     - none
     - 0
     - die 2,577,420.5; components 121,727
   * - `039 <039-fill-datatype-and-density.rst>`_
     - working tree on c3c95c2
     - fill on x/22, Metal3 trial at 0.6 um, metal ECO with fill; sign-off LVS fails on x/22
     - +0.120 (150 MHz, Metal3 trial)
     - 0.000
     - +0.084 (fast, Metal3 trial)
     - none
     - 0 filler markers; 16 in the kit's 1P SRAM cell
     - Metal3 worst window 25.46%, trial 27.85%
   * - `040 <040-gated-layout-power.rst>`_
     - af6ea0f
     - gated RTL, leaner tree and recovery to the final database; power in both readings, metal ECO trial
     - +0.203 (150 MHz), +1.227 (120 MHz)
     - 0.000
     - +0.053 (fast)
     - none
     - 0 (metal, via and filler tables on the ECO trial)
     - 74.00 mW (120 MHz), 92.31 mW (150 MHz)
   * - `041 <041-signoff-release-1-5.rst>`_
     - e884417
     - whole sign-off of the gated layout at both grades, SIGNOFF PASS each
     - +0.203 (150 MHz), +1.227 (120 MHz)
     - 0.000
     - +0.053 (fast)
     - none
     - 0, extra rules included
     - die 2,577,420.5; cells 694,306
   * - `042 <042-release-1-5-signoff.rst>`_
     - a34f57a
     - release sign-off of both grades from a fresh clone, SIGNOFF PASS each
     - +0.203 (150 MHz), +1.227 (120 MHz)
     - 0.000
     - +0.053 (fast)
     - none
     - 0
     - die 2,577,420.5; cells 694,306
   * - `043 <043-release-2-0-rtl.rst>`_
     - 0caf685 to d9fecf3
     - release 2.0 RTL on 1P 256x64 line memories, its tests and synthesis; RTL freeze
     - +0.04 (synthesis estimate, 150 MHz)
     - not recorded
     - not judged
     - not run
     - not run
     - 31,240 cells; 553,765 cells and 524,190 macros
   * - `044 <044-release-2-0-floorplan.rst>`_
     - 6857c09 to d9fecf3
     - 2.0 floorplan, pin plan and clock lead, stand-in trials, flow to the filled GDS
     - +0.348 (150 MHz), +0.880 (120 MHz), first layout
     - 0.000
     - +0.077 (fast)
     - 0 (trial global route)
     - not run
     - die 2,232,714
   * - `045 <045-release-2-0-signoff.rst>`_
     - d9fecf3
     - first whole sign-off of release 2.0 at both grades, SIGNOFF FAIL each, then OPEN with the pending rows (views, record, 150 MHz die goal)
     - +0.409 (150 MHz), +1.347 (120 MHz)
     - 0.000
     - +0.092 (fast)
     - none
     - 0, extra rules included
     - die 2,232,714; cells 705,671
   * - `046 <046-release-2-0-closure.rst>`_
     - c213625 to d2ccc5d (layout of d9fecf3)
     - closure of release 2.0: views, whole sign-off with the record, SIGNOFF PASS at both grades; route bands, Liberty check, SRAM power account
     - +0.409 (150 MHz), +1.347 (120 MHz)
     - 0.000
     - +0.092 (fast)
     - none
     - 0, extra rules included
     - die 2,232,714; cells 705,671
   * - `047 <047-release-2-0-signoff.rst>`_
     - feded92
     - release sign-off of release 2.0 from a fresh clone, SIGNOFF PASS at both grades, 0 own steps failed
     - +0.409 (150 MHz), +1.347 (120 MHz)
     - 0.000
     - +0.092 (fast)
     - none
     - 0, main rules (release bars)
     - die 2,232,714; cells 705,671
   * - `048 <048-release-2-1-baseline.rst>`_
     - 93563d5 to 4c179fb
     - release 2.0 read at 160 MHz: path classes within 0.5 ns at 150 MHz, the 2.0 netlist placed at 6.25 ns
     - -0.061 (160 MHz, placed, ideal clocks)
     - 0.061
     - not timed
     - none
     - not run
     - die 2,232,714
   * - `049 <049-closure-at-160-mhz.rst>`_
     - 6fb7a84
     - closure at 160 MHz: loop region tried and dropped at the tree step; release 2.0's repair targets at 160 MHz close it
     - +0.152 (160 MHz), +0.557 (150 MHz)
     - 0.000
     - +0.074 (fast)
     - none
     - not run
     - die 2,232,714; cells 710,840
   * - `050 <050-release-2-1-signoff.rst>`_
     - 6fb7a84 (views 935f158)
     - whole sign-off of release 2.1 at three grades with the record; SIGNOFF FAIL at each only on the rebuilt views and the view-sum fault (views committed during the run)
     - +0.152 (160 MHz), +0.557 (150 MHz), +1.412 (120 MHz)
     - 0.000
     - +0.074 (fast)
     - none
     - 0, extra rules included
     - die 2,232,714; cells 710,840
   * - `051 <051-release-2-1-signoff.rst>`_
     - 1b34f83
     - release sign-off of release 2.1 from a fresh clone, SIGNOFF PASS at three grades, 0 own steps failed
     - +0.152 (160 MHz), +0.557 (150 MHz), +1.412 (120 MHz)
     - 0.000
     - +0.074 (fast)
     - none
     - 0, main rules (release bars)
     - die 2,232,714; cells 710,840
   * - `052 <052-release-2-1-fill-checks.rst>`_
     - 6e03554 (layout of 6fb7a84)
     - fill checks outside make signoff on the release 2.1 layout: no marker, chip fill kept out
     - not judged
     - not judged
     - not judged
     - none
     - 0 (filler rules, Activ fill, frame, markers)
     - die 2,232,714
   * - `053 <053-mended-rtl-layout.rst>`_
     - 5c8219e to ca7f81c (layout of df2b5eb)
     - RTL mends of the line tag's wrap and the memory-test abort, new layout from synthesis, views
     - +0.147 (160 MHz), +0.552 (150 MHz), +1.289 (120 MHz)
     - 0.000
     - +0.058 (fast)
     - none
     - 0 router markers
     - die 2,232,714; cells 709,619
   * - `054 <054-signoff-mended-rtl.rst>`_
     - ca7f81c (layout of df2b5eb)
     - whole sign-off with --record, SIGNOFF FAIL on faults only (benches without the new port)
     - +0.147 (160 MHz), +0.552 (150 MHz), +1.289 (120 MHz)
     - 0.000
     - +0.058 (fast)
     - none
     - 0, extra rules included
     - die 2,232,714; cells 709,619
   * - `055 <055-signoff-mended-rtl.rst>`_
     - dad38c7 (layout of df2b5eb)
     - whole sign-off, SIGNOFF PASS at three grades, 0 own steps failed
     - +0.147 (160 MHz), +0.552 (150 MHz), +1.289 (120 MHz)
     - 0.000
     - +0.058 (fast)
     - none
     - 0, extra rules included
     - die 2,232,714; cells 709,619
   * - `056 <056-fill-checks-mended-rtl.rst>`_
     - dad38c7 (layout of df2b5eb)
     - fill checks outside make signoff on the layout of run 053: no marker, chip fill kept out
     - not judged
     - not judged
     - not judged
     - none
     - 0 (filler rules, Activ fill, frame, markers)
     - die 2,232,714

Runs by release
---------------

.. list-table::
   :header-rows: 1

   * - Release
     - Runs
     - Whole sign-offs
     - Release sign-off
   * - 1.0
     - 001 to 019
     - 005, 010, 018
     - 019
   * - 1.1
     - 020 to 023
     - 022
     - 023
   * - 1.2
     - 024 to 026
     - 025
     - 026
   * - 1.3
     - 027 to 030
     - 029, on the ECO layout
     - 030
   * - 1.4
     - 031 to 036
     - 035
     - 036
   * - 1.5
     - 037 to 042
     - 041
     - 042
   * - 2.0
     - 043 to 047
     - 045, 046
     - 047
   * - 2.1
     - 048 to 052
     - 050
     - 051
   * - after 2.1
     - 053 to 056
     - 054, 055
     - none

Release 2.0 came in five runs. Run 043 moved the RTL to four 1P 256x64 and
three 1P 64x64 SRAMs with no 2P file left. The testbench passed unchanged in
all twelve runs at 8.333 and 6.667 ns, and the tests of the 1P 256x64 fault
model, the even-line block bench and the schedule unit bench passed, each
with its planted fault. Run 044 took the flow from synthesis to the filled
GDS on the new floorplan, and run 045 was the first whole sign-off of that
layout. In run 046 the whole sign-off passed at both grades with its figures
recorded in runs/signoff.csv, and the hand-off views were committed. Run 047
was the release sign-off from a fresh clone of commit feded92.

After release 2.1, run 053 mended two defects of the RTL (the line tag's wrap
in frames of more than 4,096 lines and a memory-test abort that was lost)
and laid the block out again from synthesis with release 2.1's flow. Run 054,
its first whole sign-off, failed only the faults whose benches lacked the new
flag's port, and run 055 passed at all three grades. Run 056 ran the fill
checks outside ``make signoff`` on the same layout. No release was named.

Every whole sign-off, which is a run without ``--release``, ran the kit's
extra DRC rules. Run 029 ran them on the ECO layout of release 1.3 (862
KLayout rules, 1,314 and 1,230 s), although its record says they were not
run. The release sign-offs 019, 023, 026, 030 and 036 ran the main rules only
(590 rules). Run 015 ran the kit's whole deck on filled copies of a release
1.0 GDS, and run 031 ran the sign-off's DRC with the extra rules on two trial
forms of the fill.

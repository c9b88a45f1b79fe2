==========================
Reindeer-DET release notes
==========================

After release 2.1
=================

The RTL after release 2.1 mends two defects of its function, and its layout
(run 053) is signed off at 120, 150 and 160 MHz (run 055). It keeps the
outline, macro places and pins of releases 2.0 and 2.1, so it drops in for
either. It is not a release, and ``ID[7:0]`` still reads 0x02.

Changes since 2.1
-----------------

* Line tag: at the wrap of the 12-bit line tag in a frame of more than 4,096
  lines, the line buffer zeroed the taps above, the noise estimator restarted
  the column sums and masked the subtracted squares, and the detector scored
  no window, as at a new frame. The events of centre lines 4,094 to 4,097
  were lost and every later residual, coefficient, score and noise level left
  the model's. A flag set from the line after line 4,095 to the end of the
  frame now rides with the tag, and the four decisions read it. The tag and
  the event's centre line field still wrap.
* Memory test: the sequencer read the synchronized ``mbist_start`` only at
  its decisions, so a low that was over by then did not abort the test. It
  now remembers a fall while a test runs.
* Tests: ``make block-tall`` runs a frame of 4,104 lines at one pixel a
  cycle against the model's new case ``tall``, and ``make block-mbist-abort``
  runs aborts in the entry guard and in two elements. Both are in CI and
  among the own steps of ``make signoff``, and the planted faults
  ``tall_flag_never_set`` and ``mbist_abort_forgotten`` fail them. The unit
  bench of the memory schedule and the harnesses of the flag proofs connect
  the new flag.
* Limits: the three grades' limits set ``cells`` to the required 31,000.
* Documents: the specification's tag table, Pixel stream, Arithmetic, Noise
  estimator and Abort, resets and test mode; the interface's Event link
  (back-to-back events), Ports (period changes), Commands (zone reads after
  a pixel reset) and Memory test (``mbist_start`` after a pixel reset).
* Layout: a new run from synthesis with the flow of release 2.1, unchanged
  (run 053), and its views (commit ca7f81c, sources of commit df2b5eb).

Sign-off
--------

The first whole sign-off of the layout, with ``--record`` (run 054), failed
only its faults check at each grade. The commands of four faults failed
without the fault, because the memory schedule bench and the flag proofs'
harnesses lacked the new flag's port, and the view-sum fault's copy lacked
the netlist view. Commit dad38c7 mended all three. The whole sign-off at that
commit (run 055) gave SIGNOFF PASS under all three configurations, with 28
of 28 faults (five more are planted only at a release) and 20 of 20 record
items each, and none of the 23 own steps failed. CI (``.ci/run`` in a fresh
clone with an empty HOME) passed 20 of 20 steps on commit dad38c7 in 820 s,
and on commit 65c31df, whose block benches share one include, in 993 s.
The fill checks outside ``make signoff`` (``activ-fill-drc``,
``fill-rules-drc``, ``fill-frame`` and ``fill-markers-drc``) found no marker
on the layout, and the chip's fill keeps off it (run 056).

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 150 MHz
     - 160 MHz
     - Release 2.1
   * - Setup, slow corner, with the fill
     - +1.289 ns
     - +0.552 ns
     - +0.147 ns
     - +1.412, +0.557, +0.152 ns
   * - Setup without the fill
     - +1.381 ns
     - +0.661 ns
     - +0.257 ns
     - +1.460, +0.626, +0.222 ns
   * - Hold, fast corner (without the fill)
     - +0.058 ns (+0.058)
     - the same
     - the same
     - +0.074 ns (+0.057)
   * - Workload power, sign-off
     - 60.53 mW
     - 75.47 mW
     - 80.47 mW
     - 60.82, 75.83, 80.84 mW
   * - Workload power, SRAM clock counted
     - 65.33 mW
     - 81.47 mW
     - 86.87 mW
     - 65.62, 81.83, 87.24 mW
   * - Memory test power
     - 32.94 mW
     - 41.08 mW
     - 43.80 mW
     - 33.07, 41.23, 43.96 mW
   * - Static drop, sign-off
     - 0.113%
     - 0.141%
     - 0.151%
     - 0.108%, 0.135%, 0.144%
   * - Cells, synthesis and logic
     - 31,270, 30,803
     - the same layout
     - the same layout
     - 31,233, 30,752
   * - Placed cells, cell area, utilization
     - 38,983, 709,619 um2, 56.93%
     - the same layout
     - the same layout
     - 39,133, 710,840 um2, 56.99%

The clock report of the final layout gives a ``pix_clk`` register mean of
1.809 ns at the slow corner and the SRAM clocks 0.677 (CF1) to 0.803 ns (LB)
ahead of it, RL1 at 0.681 ns. The layout holds 175 hold buffers, 64 of them
driving an SRAM pin (release 2.1: 314 and 73 by the same count). The worst
hold endpoints are the scan data pins of tag registers whose chain
neighbours stand close (``u_line_buffer.l2_frame[6]``, +0.058 ns in both
modes). Coverage is 99.35% of lines and 98.89% of branches, and mutants 27
of 30 and 20 of 20 of the control draw.

Known limitations
-----------------

* It is not a release. ``ID[7:0]`` reads 0x02 as in releases 2.0 and 2.1,
  because the locked testbench expects that value, so software cannot tell
  this RTL from release 2.1's. No release sign-off from a fresh clone was run.
* Hold is +0.058 ns against release 2.1's +0.074 ns, and the fill costs 92
  to 110 ps of setup against 47 to 69 ps. Neither was analysed further.
* The static drop is still above release 2.0's at equal power (release 2.0:
  0.082% and 0.102%), not analysed.
* The sign-off's mutant draw now holds mutant 15, which inverts the frame
  start's clearing of the wrap flag. The testbench never runs a frame of more
  than 4,096 lines, so it survives there. ``make block-tall`` fails on it
  written out as RTL, but runs 2.1 million cycles and is no sign-off bench.
  The other survivors are the register file gate's clock (17) and the Booth
  term (29), as under Release 2.0 below. Coverage leaves the flag's setting
  unreached for the same reason.
* ``make block-tall`` checks centre lines 2 to 4,087 by event count and a
  multiply-add digest, not word by word, with ``evt_ready`` high throughout
  and TAPS 8 only. In ``make block-mbist-abort`` a three-cycle low in the
  entry guard passes on the RTL before the mend too, since it is still low at
  the guard's decision.
* ``make eco-metal-refusals`` and its change files tests/eco/scan_load.change
  and unreadable.change name cells of release 1.2's netlist. They run at
  commit a1602ea on the release 1.2 layout that ``make base`` builds there
  (run 028), and fail on this layout and on release 2.1's. They were not run
  at a1602ea again. ``make eco-metal`` with tests/eco/trial.change, which
  names only ports and registers, runs on this layout (run 053).
* The limitations of release 2.1 below still hold, except RL1's clock lead
  and the hold at its inputs.

Release 2.1
===========

Release 2.1 adds a 160 MHz speed grade (6.25 ns) to the block of release 2.0.
One routed and filled layout in release 2.0's outline, with its macro places
and pins, is signed off at 120, 150 and 160 MHz, so release 2.1 replaces
release 2.0 in a chip unchanged. The function, the registers, the ports, the
modes, ``hclk``, the scan chains, the memory test and the testbench are those
of release 2.0, ``ID[7:0]`` still reads 0x02, and the netlist is release
2.0's, synthesized at the 150 MHz constraints. The layout is closed at
160 MHz. Its sources are those of commit 6fb7a84, and its views those of
commit 935f158. Release 2.1 is commit 1b34f83, and the commits after it up to
b75c30c change documents only.

Changes since 2.0
-----------------

* Grade: ``constraints/func_160.sdc`` (6.25 ns, 0.1875 ns of setup
  uncertainty, pixel inputs 4.0625 ns, event link and memory test outputs
  2.8125 ns), ``designs/reindeer_det_160.json``,
  ``signoff/reindeer_det_160.toml`` with the locked limits and a workload
  power goal of 90.6 mW, and ``signoff/reindeer_det_mbist_160.toml``.
* Build: the grades are a list. Each grade has its design file and its design
  and bench check in CI, its early sign-off, place report, sign-off folder,
  SDC view and SRAM and memory-test power, and ``make signoff`` runs all three
  configurations. The flow closes at the 160 MHz constraints. The memory test
  on the routed netlist runs at 6.25 ns.
* Layout: the same netlist placed and routed again at 160 MHz, with release
  2.0's repair targets (run 049). No region, useful skew or RTL change was
  needed. A placement region for the predictor loop was tried and dropped,
  because the clock tree then left 1.03 ns of skew and 862 hold buffers.
  ``flow/loop_region.tcl`` keeps it, off by default.
* Views: the routed netlist is no longer committed. views/SHA256SUMS holds
  its sum with those of the GDS and the SPEF files, and ``make views`` builds
  it. ``make drop-in-check``, an own step of ``make signoff``, compares the
  abstract's outline, class and every pin's shapes with release 2.0's
  abstract at commit feded92.
* SRAM power: ``make sram-power-account`` covers this release at every grade
  and no longer reads release 1.5's sign-off, which no target builds. Release
  1.5's column is in run 046.
* Documents: the README is short, and the release history, lock history and
  known limitations are here.

Sign-off
--------

The whole sign-off of the layout under the three configurations, with
``--record``, is run 050. Every check passed at every grade except the
rebuilt views and the view-sum fault, which compared the built views with
release 2.0's committed views, because the views of release 2.1 were
committed while the run went on (commit 935f158).

The release sign-off from a fresh clone of commit 1b34f83, with an empty
build folder and HOME (run 051), rebuilt the same layout and views byte for
byte and gave SIGNOFF PASS under all three configurations, with 31 of 31
faults and 20 of 20 record items each and none of the 21 own steps failing,
in 5,036 s. CI passed 18 of 18 steps on commit 935f158.

The fill checks outside ``make signoff`` (``activ-fill-drc``,
``fill-rules-drc``, ``fill-frame``, ``fill-markers-drc`` and
``fill-extraction``) found no marker on the release 2.1 layout, and the
chip's fill keeps off it (run 052).

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 150 MHz
     - 160 MHz
     - Release 2.0, 120 and 150 MHz
   * - Setup, slow corner, with the fill
     - +1.412 ns
     - +0.557 ns
     - +0.152 ns
     - +1.347, +0.409 ns
   * - Setup without the fill
     - +1.460 ns
     - +0.626 ns
     - +0.222 ns
     - +1.453, +0.454 ns
   * - Hold, fast corner (without the fill)
     - +0.074 ns (+0.057)
     - the same
     - the same
     - +0.092 ns (+0.087)
   * - Output setup, recovery
     - +2.228, +2.659 ns
     - +1.362, +1.043 ns
     - +1.145, +0.638 ns
     - +2.230, +2.865 and +1.364, +1.249 ns
   * - Workload power, sign-off
     - 60.82 mW
     - 75.83 mW
     - 80.84 mW
     - 60.52, 75.46 mW
   * - Workload power, SRAM clock counted
     - 65.62 mW
     - 81.83 mW
     - 87.24 mW
     - 65.33, 81.46 mW
   * - Memory test power
     - 33.07 mW
     - 41.23 mW
     - 43.96 mW
     - 32.90, 41.02 mW
   * - Static drop, sign-off
     - 0.108%
     - 0.135%
     - 0.144%
     - 0.082%, 0.102%
   * - Placed cells, cell area, utilization
     - 39,133, 710,840 um2, 56.99%
     - the same layout
     - the same layout
     - 38,396, 705,671 um2, 56.75%

At 160 MHz the worst classes are the predictor's E0 to E1 stage (bank to sum
+0.152 ns, taps to carry +0.203 ns), the noise estimator's window sums to
energy (+0.221 ns) and the updaters (+0.237 ns). The worst hold is at RL1's
memory test inputs (``A_BIST_BM[39]``, +0.083 ns in func). The clock report
of the final layout gives a register mean of 1.708 ns (release 2.0: 1.716
ns) and SRAM clocks 0.638 to 0.755 ns ahead of it (0.676 to 0.736 ns). The
detailed route took 295, 22, 8, 4, 4 and 0 markers by pass (267, 32, 13, 6,
5 and 0), and after the second pass the CF east end held 1 and the RL1 and
CS west end 2 of the 22.

Known limitations
-----------------

* RL1's clock arrives 0.638 ns ahead of the register mean on the final
  layout, 2 ps under the 0.64 ns that the tree step aims at for the SRAM
  inputs' hold. Hold at those inputs is met at sign-off (+0.083 ns), and
  it is the block's worst hold.
* Hold is +0.074 ns against release 2.0's +0.092 ns, and the static drop is
  higher than release 2.0's at equal power, both read and not analysed
  further.
* The loop region was priced at 160 MHz and at 120 MHz power only.
* The SRAM power account labels its tables by the memories' generation, so
  its tables of release 2.1 read "release 2.0".
* ``flow/loop_region.tcl`` repeats the fan-in walk of the collar script by
  shape (duplicates report on the change).
* The limitations of release 2.0 below still hold, except that the SRAM power
  account no longer needs release 1.5's sign-off.

Release 2.0
===========

Release 2.0 is a derivative of release 1.5 in which LB, RL0, RL1 and CS move
from the dual-port 512x32 SRAM to the single-port 256x64 one. The function,
the register map, the ports, the port budgets, the speed grades and the
testbench are those of release 1.5, and ``ID`` still reads 0x52440802. Its
RTL is frozen at commit d9fecf3, and release 2.0 is commit feded92.
The die is 13.4% smaller and the workload's power falls from 74.00 to
60.52 mW at 120 MHz and from 92.31 to 75.46 mW at 150 MHz, by the sign-off's
power check (run 046), or to 65.33 and 81.46 mW with the SRAM clock energy
counted (specification, SRAM power). The outline, the pin positions and the
views change, so release 2.0 is no drop-in replacement for release 1.5.

No RTL change followed the freeze. The sources of commits c213625, cefd566
and feded92 build the same layout byte for byte. The specification gives
each line memory's word layout and access schedule, the outcome of a line
that ends on an even column, the memory test on the single-port macros and
why March C+ replaced March C-, the outline, the macro places, the pin plan,
how early the SRAM clocks arrive and the SRAM power account. The integration
notes and the interface document cover release 2.0.

Changes since 1.5
-----------------

* Memories: LB, RL0, RL1 and CS on ``RM_IHPSG13_1P_256x64_c2_bm_bist``
  (784.48 x 118.78 um) in place of ``RM_IHPSG13_2P_512x32_c2_bm_bist``. Word
  w holds column 2w in bits 31:0 and column 2w+1 in bits 63:32. Each element
  of a memory's stream has one access slot, in which an element at an even
  column 2k reads word k+1 and one at an odd column 2w+1 writes word w with
  ``REN`` low (specification, Line memory words). CF0 to CF2 stay on
  ``RM_IHPSG13_1P_64x64_c2_bm_bist``, so no dual-port macro is left.
* RTL: the line memories' capture flops double for the 64-bit words, and the
  memory test collars of CF0 to CF2 gain the reads of March C+. A new clock
  gate on the predictor's fresh flags opens while the pixel reset is
  asserted, because a gate closed in reset left the flags unreset in the
  sign-off's two-state build (run 043). Synthesis gives 31,240 cells, 6,212
  registers and 120 clock gates (30,755, 6,089 and 119).
* Outline: a core of 1,802.88 x 1,202.04 um (3,756 sites by 318 rows) in a
  die of 1,823.04 x 1,224.72 um, 2,232,714 um2, at 53.91% starting
  utilization (1,959.36 x 1,315.44 um, 2,577,420 um2). LB stands in the
  south-west, CF0 to CF2 in the north-west, and RL0, RL1 and CS on the east
  edge with CS back to back above RL1 (specification, Macros).
* Pins: every signal pin keeps its edge, layer and order, at new positions
  that ``scripts/pin_plan.py`` (``make pin-plan``) writes into flow/pins.txt
  from the floorplan (integration notes, Pins). The grid keeps its TopMetal1
  straps at the 75.6 um pitch, 24 pairs in place of 26, and the chip's feed
  plan follows the new height (integration notes, Power).
* Clock tree: no root delay cells at ``pix_clk``. The SRAM clocks arrive
  0.676 to 0.736 ns ahead of the registers' mean of 1.716 ns (run 046), against
  1.080 to 1.349 ns at the 2P clock pins and 2.161 ns in release 1.5.
* Memory test: March C+ over 16 elements, each memory through its single
  port, in 9,313 ``pix_clk`` cycles (77.61 us at 120 MHz, 62.09 us at
  150 MHz), in place of March C- over 32 elements on two ports in 28,843
  cycles. A test draws 32.90 and 41.02 mW (17.65 and 21.98 mW), or 2.55 uJ
  at either grade against 4.2 uJ. The testbench's memory test runs bound a
  test at 10,500 cycles, and its faults run plants ``lb:column_coupling:1``
  and ``cs:mask:2`` in place of the port B faults.
* Area: 30,752 logic cells, 38,396 placed cells and 705,671 um2 of cell area
  in the sign-off (30,320, 38,318 and 694,306 um2), with 524,190 um2 of
  macros. The block holds 639 spare gates in 71 clusters (675 in 75).
* Power: the SRAMs draw 24.43 and 30.50 mW at 120 and 150 MHz in place of
  37.96 and 47.39 mW by the sign-off's reading, and 27.75 and 34.64 mW of
  counted clock energy (37.68 and 47.04 mW in release 1.5). The router's reading of the workload is 54.07 and
  67.42 mW (67.48 and 84.19 mW). The power goals of the grade configurations
  are 68.0 and 85.0 mW.
* New checks: the fault model of the 1P 256x64 SRAM in each line memory
  (``make unit-mbist-1p256``), the line memories' schedules (``make
  unit-schedule``), a frame with a 301-pixel line against the model (``make
  block-evenline``, case ``evenline``) and the congestion map of the placed
  design's trial global route (``make congestion-picture``,
  doc/images/congestion.png and congestion_cf_mouth.png, no overflow in
  run 044). ``make pin-check`` compares the abstract with flow/pins.txt,
  ``make place-report`` writes one summary for each grade, ``make
  sram-power-check`` holds the power with the counted SRAM clock energy to
  the goals, ``make random-start`` runs random starts of the RTL and the
  routed netlist, and ``make route-bands`` places the route's markers and
  detours in the congestion map's hot bands (run 046). ``make
  sram-power-account`` counts the SRAM accesses of the workload in releases
  1.5 and 2.0 and charges them at the typical Liberty's energies beside both
  releases' sign-off readings. It needs release 1.5's whole sign-off in
  build/signoff/release-1.5.
* Limits: both grades hold the outline frozen with the 2.0 RTL as their
  die-area goal.
* Every mask layer is new.

Views
-----

The views of release 2.0 are committed in views/: the abstract, the Liberty
of the slow and fast corners, each written in a session of its own, the
netlist, the SDC of ``func``, ``func_150`` and ``scan_shift``, and the
SHA-256 sums of the GDS and SPEF files, which ``make views`` rebuilds byte
for byte. The abstract has every signal pin on the layer and rectangle of
flow/pins.txt (``make pin-check``) and blocks Metal1 to TopMetal1 over the
whole outline, as before.

Sign-off
--------

The whole sign-off of the closed layout passed at both grades with the
kit's extra DRC rules and recorded its figures (run 046), and nothing is
pending (tb/pending is empty). The figures are recorded in runs/signoff.csv.
The release sign-off ran from a fresh clone of commit feded92 with an empty
build folder and an empty HOME and took 71 minutes (run 047). It rebuilt
everything from synthesis and built views equal to the committed ones, and
it ended in SIGNOFF PASS under both configurations with the release bars,
31 of 31 faults and 20 of 20 record items each. None of the twenty own steps
failed, and every figure equals run 046's. Release 2.0 is commit feded92.
Release 1.5's figures are in run 041.

.. list-table::
   :header-rows: 1

   * - Figure (run 046)
     - 120 MHz
     - 150 MHz
   * - Setup slack with the fill
     - +1.347 ns
     - +0.409 ns
   * - Hold slack, fast corner
     - +0.092 ns
     - +0.092 ns
   * - Power, workload, sign-off's reading (release 1.5)
     - 60.52 mW (74.00)
     - 75.46 mW (92.31)
   * - Power with the SRAM clock energy counted
     - 65.33 mW
     - 81.46 mW
   * - Static drop, every strap; feed plan, VDD and VSS
     - 0.082%; 1.73, 1.48 mV
     - 0.102%; 2.16, 1.85 mV
   * - Memory test, power; drop, every strap; feed plan
     - 32.90 mW; 0.085%; 1.49, 1.40 mV
     - 41.02 mW; 0.107%; 1.87, 1.75 mV
   * - SRAM clock lead
     - 0.676 to 0.736 ns
     - the same layout
   * - DRC, main and extra rules; LVS
     - 0 markers; clean
     - 0 markers; clean
   * - Coverage, lines and branches
     - 99.56%, 99.15%
     - the same
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - the same

Densities are within every rule (Activ 37.82%, Metal1 to TopMetal1 35.02% to
40.08%), the kit's filler rules pass on the fill, and the chip's fill test
frame found no DRC marker outside the SRAMs, with TopMetal2 filled over
47.66% of the block (``make fill-frame``, run 045).

The sign-off's ``cells`` setting is the required 31,000 cells, and the
size check's bar is 1.5 times that setting, 46,500 cells. The synthesis
netlist holds 30,752 logic cells (31,233 with
buffers) as the sign-off's size check counts them in run 046, against
30,320 in release 1.5 (run 041).

Known limitations
-----------------

Nothing is pending, and these limits of release 2.0 are known.

* The sign-off's power check charges each state of an SRAM clock pin by the
  product of the MEN, WEN and REN duties, as if they were independent. REN
  is the complement of WEN in release 2.0, so the check reads the four 1P
  line memories 4.54 mW low at 120 MHz and 5.67 mW low at 150 MHz
  (specification, SRAM power). The power check passes, so no pending row can
  hold this. ``make sram-power-check``, one of the own steps of ``make
  signoff``, stands in. It counts the enable states at every macro clock
  edge on the workload and holds the power with the counted clock energy,
  65.33 and 81.46 mW, to the goals of 68 and 85 mW (run 046). The memory
  test's power (32.90 and 41.02 mW, run 046) comes from the same weighting
  and was not counted that way.
* The predictor loop closed at 150 MHz without a placement region, net
  sizing or useful skew. The filled layout's worst setup path at 150 MHz is
  that loop's first stage (predictor E0 to E1, +0.409 ns), which the fill
  costs 0.045 ns (run 045). A region for the loop was tried and dropped in
  run 024, because the clock tree step could then bring the CS clock only
  0.883 ns ahead of the registers.
* The release GDS carries the metal fill as drawn metal, not on the kit's
  filler datatype. With the fill on x/22 the sign-off's LVS fails its
  comparison of the database's wiring with the GDS, and the fill must stay
  wiring in the database for the sign-off's extraction (runs 031 and 039).
  ``make filler-gds`` writes the x/22 form for the kit's filler rules
  (``make fill-rules-drc``).
* Every metal's worst 800 um window is above 27% (Metal5 27.90%, run 046),
  with Metal3 fill at 0.6 um from other metal. The Activ fill keeps spacings
  that no deck checks (pSD, nSD:block, SalBlock). The fill values that the
  kit's tech file holds at 0.0 and the layout rules document were not read
  (run 032).
* The extraction takes the fill as grounded, which overstates the coupling
  of floating fill. No extractor that reads the GDS measured the fill.
* Three mutants of run 046's draw survive the testbench, as in release 1.5.
  Mutant 16 (a bit of the frame carry's compare stuck) needs 65,536 frames,
  and ``make unit-counters`` kills it (planted fault
  ``frame_carry_bit12_stuck``), as it kills the event carry stuck at 0 of
  earlier draws (``event_carry_stuck``). Mutant 17 (a register file gate's
  clock inverted, so that a lane loads half a cycle early) shows at no port,
  and ``make unit-register-edge`` kills it (``zone_init_gate_inverted``).
  Mutant 28 is the Booth mutant (``triplet[1] & triplet[0]`` stuck at 0)
  that ``make mutant-proof`` proves equal. For the same reason the
  sign-off's coverage leaves the counters' upper-half steps uncovered, and
  ``make unit-drop-count`` tests the drop count's stop at 2^31
  (``drop_stop_removed``). The control draw kills 20 of 20. Mutants 91 and
  93 of earlier control draws, which change the zone read's held selection,
  are not in it (run 013).
* From a random two-state start of the RTL the testbench fails in 5 of 8
  seeds in the simulator, in exactly those whose pixel reset synchronizer
  starts its second stage at 0 (run 046). The testbench's assertion of
  ``pix_rst_n`` then gives the synchronized reset no falling edge, and a
  flop with an asynchronous reset behind a gate that is closed in reset
  keeps its start value until the gate first opens. These are
  ``u_pixel_input.frame_count_upper`` (0xde1b) and
  ``u_event_queue.drop_count`` (0x6bb2406f) behind their gates in seed 1, the
  square root's ``step[6].live_out`` in seed 2 and ``u_detector.c1_push0``
  behind ``u_gate_c1`` in seeds 5, 7 and 8 (each starting at 1). Every
  failing seed passes with only the synchronizer started high, and the routed
  netlist passes every run tried from the same kind of start, with its
  synchronizer low or high, because the kit's flop model clears while
  RESET_B is low. A start of zeros, as in the sign-off's build of the
  testbench, or of unknowns, as in the simulator, is not affected. The
  netlist ran the short runs for every seed and the long ones for a few seeds
  only, at 8.333 ns. ``make random-start``, one of the own steps of ``make
  signoff``, runs eight seeds of the RTL, also with the synchronizer started
  high, and of the routed netlist (``GATE_NETLIST`` on the command line
  chooses another) in about four minutes on two cores. It fails on a netlist
  failure, on an RTL failure that remains with the synchronizer started high,
  or when no netlist run starts the synchronizer low.
* Sizing recovery saved nothing. On the final layout the router took its
  downsizing back because it cost slack under the 0.19 ns margin (runs 038,
  040 and 046).
* The sign-off's rtl check rests part of its compare points on random
  cycles (106 of 20,720 in run 046, the detector's pushes and the matched
  filter's partial sums among them), and the equivalence job of
  ``make equiv`` runs with three unreachable X defaults of the reference
  taken as don't-care.
* The memory test does not test DOUT held through a write with REN low, on
  which the line memory schedule relies (the testbench sees it through the
  function). It does not test the bits that the function never reads, the
  functional paths into the SRAMs, retention or speed beyond the grade's
  clock (specification, Memory test).
* The sign-off's coverage leaves uncovered the abort of a test in its first
  four cycles (two lines and one branch of ``mbist_sequencer``).
* A fabric reset during an open command keeps its specified outcome only
  while the ``pix_clk`` period is at most the ``hclk`` period less the
  grade's crossing bound, 8.333 or 6.667 ns (design review C1). The reset
  sweeps run at the timed periods only.
* The predictor flag proofs (``make flag-proof``) cover the RTL with scan
  held off, the pixel input stage left out and the SRAM read data free. The
  read-back change of release 1.2 rests on the testbench alone.
* The SDC views were not read in a chip's flat timing, and the view check
  allows each path group its measured change of reconvergence credit and
  reference arrival. The Liberty check measures each input's setup with the
  other inputs at their transition limits and its hold with them at none, as
  the model is characterized (run 046), so it does not test the model at
  other settings of the other inputs. It does not compare the outputs'
  transition and capacitance limits or the clock tree path tables.
* The test frame of the chip's fill ran the kit's main deck, not its extra
  rules, and drew no chip straps on TopMetal2 (runs 034, 041 and 045).
* The schedule and even-line benches use the kit's SRAM model and TAPS 8
  only. The fault model of the 1P 256x64 SRAM repeats much of the 1P 64x64
  model, because that model is locked and cannot serve both.
* The router does not report the places of the first detailed routing
  pass's markers (run 046).

Release 1.5
===========

Release 1.5 is an all-layer revision with the function of release 1.4,
commit a34f57a of the repository. ``ID`` still reads 0x52440802, and the
register map, the interface, the pins, the outline, the power grid, the fill
and the testbench are unchanged. The workload's power falls from 85.24 to
74.00 mW at 120 MHz and from 105.70 to 92.31 mW at 150 MHz, by the
sign-off's power check.

Changes since 1.4
-----------------

* RTL: 62 clock gates in place of hold multiplexers, on every bank that
  loads on an enable and seldom does: the configuration sets, snapshots and
  zone read of ``config_sync``, the register file's byte lanes, the
  predictor's retiring bank, the frame copies of the step, signatures and
  threshold, the line tag and the frame, event and drop counts. 1,897 flops
  are behind them. Each gate opens on exactly its bank's load condition, and
  the enables from ``cmd_apply``, ``apply_take``, ``frame_start`` and
  ``snapshot_take`` stay combinational (specification, Clock gating).
* Clock tree: gates placed at the centre of their registers, leaves of
  ``sg13g2_buf_2`` with up to 8 sinks within 100 um, aimed at the clock slew
  limit, delay cells at the ``pix_clk`` root that keep the register mean at
  or above release 1.4's, and root buffers on the ``hclk`` port
  (specification, Clock plan). ``pix_clk`` has 1,503 tree cells in place of
  1,708, and the trees take 7.7 mW at 120 MHz in place of 12.3 mW.
* Flow: a sizing recovery stage ahead of the fill, keeping 0.19 ns of setup
  for the fill and the rounds. It resized no cell on this layout (run 040).
  Recovery and every repair round list the cells that they resize.
* Fill: Metal3 fill 0.6 um from other metal, as Metal2, so that every
  metal's worst 800 um window is above 27% (Metal3 29.12%). The metal ECO
  script takes the fill off round the nets that it routes again and fills
  there again.
* New checks: the power split by group, bank, clock class and tree level
  (``make power-split``), the router's reading (``make power-router``), the
  load rates of the banks (``make load-rates``), the kit's filler rules on
  the fill streamed to its filler datatype (``make filler-gds
  fill-rules-drc``), the register file's load edge (``make
  unit-register-edge``), the power and drop of a memory test at 120 MHz
  (signoff/reindeer_det_mbist_120.toml, in ``make mbist-power``), and power
  goals of 77.0 and 95.0 mW in the grade configurations.
* Every mask layer is new.

Views
-----

The views are built from the sources of commit af6ea0f and committed in
views/. The GDS and SPEF files are given by their SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
     - Notes
   * - ``reindeer_det.gds``
     - d5307e365bfed616023880c75e4f9a4aabedcd658f3d4c387e497118d1f0cfdb
     - with the metal and Activ fill and the no-fill markers
   * - ``reindeer_det_slow.spef``
     - c9457f8848e87502422eb0fa23f0b5ce7366142604a65e0dc54a3fdad69c7238
     - extracted from the DEF with the fill, capacitance times 1.12
   * - ``reindeer_det_fast.spef``
     - 5035c9cc6c5e1adfc6bc9886d171d0d496c6795ee8dc935636c0ecad15b97b57
     - extracted from the DEF with the fill, capacitance times 0.88

The abstract keeps the pins and obstructions of release 1.4. Only the pins'
antenna areas and the source commit in its header changed, and ``make
pin-check`` passes. The Liberty views at both corners, the netlist and the
three SDC views are rebuilt. The SDC views now name
``u_noise_estimator.u_sqrt.step[4].tag_out[11]`` and
``u_config_sync.pending_set[65]`` as reference registers, with the budgets
unchanged. The register file's flops are renamed by byte lane
(``u_ahb_regs.zone_init_tap[k].byte0`` and so on).

Signed off
----------

The layout gives SIGNOFF PASS under signoff/reindeer_det.toml and
signoff/reindeer_det_150.toml in a whole sign-off with the kit's extra DRC
rules (run 041), and in the release sign-off from a fresh clone (run 042).

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 150 MHz
   * - Power, workload, sign-off (release 1.4)
     - 74.00 mW (85.24)
     - 92.31 mW (105.70)
   * - Power, workload, router's reading (release 1.4)
     - 67.48 mW (75.41)
     - 84.19 mW (93.69)
   * - Setup slack with the fill
     - +1.227 ns
     - +0.203 ns
   * - Hold slack, fast corner
     - +0.053 ns
     - +0.053 ns
   * - Static drop, every strap; feed plan, VDD and VSS
     - 0.163%; 2.61, 2.39 mV
     - 0.204%; 3.27, 2.99 mV
   * - Memory test, power; drop with the feed plan
     - 17.65 mW; 2.42, 2.25 mV
     - 21.98 mW (31.06 in release 1.4); 3.02, 2.81 mV
   * - 2P SRAM clock lead
     - 1.080 to 1.349 ns
     - the same layout
   * - DRC, main and extra rules; LVS
     - 0 markers; clean
     - 0 markers; clean

The static drop rose although the power fell, because the root delay cells
and the SRAM clock feeds stand together at the ``pix_clk`` port, west of the
first TopMetal1 strap. It stays under a third of the block's 10.8 mV share.
Open items are listed in the README of commit a34f57a.

Release 1.4
===========

Release 1.4 is an all-layer revision of the block with the function of
release 1.3, commit 0c52a48 of the repository. ``ID`` still reads
0x52440802, and the RTL, the register map, the interface, the pins, the
outline, the power grid and the testbench are those of release 1.3. The
block now carries its own fill and is signed off at both grades with that
fill in its layout, so its timing no longer moves when a chip is filled.

Changes since 1.3
-----------------

* Layout: the flow from synthesis on the release 1.3 RTL, in place of the
  metal ECO of the release 1.2 layout. The floorplan, the grid and the spare
  cell mix are unchanged, and every signal pin is placed where release 1.3
  has it (flow/pins.txt, written from the release 1.3 abstract). The spare
  gates and the two unloaded gates of the 1.3 ECO are gone, since the change
  now sits in the synthesized logic.
* Fill: Metal1 to Metal5 and TopMetal1 fill in the layout database (238,025
  shapes), the project's own Activ fill in the GDS outside every instance
  outline (7,652 shapes), no GatPoly fill and nothing on TopMetal2. Every
  layer that the block owns meets the kit's density rules over the outline
  and in every window (run 032).
* Closure: the fill is drawn after detailed routing and three repair rounds
  follow on the filled layout. The first round sized 20 cells up (run 033).
  The sign-off's own extraction sees the fill, because the database carries
  it as special wiring of a pinless ground net (run 031).
* No-fill markers on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 keep the
  chip's fill off the block; TopMetal2 is left to the chip (run 034).
* Every mask layer is new.
* Configurations: the ``[frozen]`` section, the rebuild of the release 1.2
  base and the ECO layout are gone from both grades and from
  ``make signoff``. The 150 MHz grade's design, modes and scan port budgets
  are in one file that both the grade and the memory-test power
  configuration include. The lock holds the limits of both grades.
* New checks: the density report (``make density``), the extraction with
  and without fill (``make fill-extraction``), the cost of the fill
  (``make fill-cost``), the Activ filler rules (``make activ-fill-drc``),
  the test frame for the chip's fill (``make fill-frame``) and the markers'
  DRC (``make fill-markers-drc``), and the pin check against release 1.3
  (``make pin-check``).

Views
-----

The views are built from the sources of commit 30d4527 and committed in
views/. The GDS and SPEF files are given by their SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
     - Notes
   * - ``reindeer_det.gds``
     - ede6cc4b5bd9f0af4cd2ba716f4efafe7fc2fda5c8eeb5eeb16c575105ec2efb
     - with the metal and Activ fill and the no-fill markers
   * - ``reindeer_det_slow.spef``
     - 01bbd96864cf4b47df794b6dcf2297a84e09eedbe6699731c078a64c8b5a472b
     - extracted from the DEF with the fill, capacitance times 1.12
   * - ``reindeer_det_fast.spef``
     - 2ae142e5d9f9b676f4b8d6923ebb7946c1ef00a5a9c56a5e1de1838e238adfff
     - extracted from the DEF with the fill, capacitance times 0.88

The abstract (``reindeer_det.lef``) keeps the pins and obstructions of
release 1.3: every signal pin on the same layer and rectangle, and Metal1 to
TopMetal1 blocked over the whole outline. Only the pins' antenna areas and
the source commit in its header changed. The Liberty views at both corners,
the netlist and the three SDC views are rebuilt from the new layout. The SDC
views name ``u_event_queue.evt_data[20]`` and ``u_ahb_regs.zone_init[0][10]``
as reference registers, with the budgets unchanged.

Signed off
----------

The filled layout gives SIGNOFF PASS under signoff/reindeer_det.toml and
signoff/reindeer_det_150.toml in a whole sign-off that ran the kit's extra
DRC rules (run 035), and in the release sign-off from a fresh clone
(run 036).

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 150 MHz
   * - Setup slack with the fill
     - +1.383 ns
     - +0.120 ns
   * - Same layout without its fill
     - +1.446 ns
     - +0.116 ns
   * - Hold slack, fast corner, with and without the fill
     - +0.082, +0.058 ns
     - +0.082, +0.058 ns
   * - Power, workload
     - 85.2 mW
     - 105.7 mW
   * - Static drop, every strap; feed plan
     - 0.080%; 1.36, 1.61 mV
     - 0.099%; 1.70, 2.00 mV
   * - Memory test at 150 MHz, power and drop
     - not measured
     - 31.06 mW; 0.094%, 1.74 mV
   * - 2P SRAM clock lead
     - 0.987 to 1.016 ns
     - the same layout
   * - DRC, main and extra rules; LVS
     - 0 markers; clean
     - 0 markers; clean

Open items are listed in the README of commit 0c52a48. The extraction
counts the fill as grounded metal, and Metal3 meets its window minimum by
0.46 points (run 032).

Release 1.3
===========

Release 1.3 is the block's first metal revision, commit a1602ea of the
repository. Two registers change, and
the change is wired on six spare gates of the release 1.2 layout, on metal
and via layers only. Every cell, its place, the pins, the outline and every
base layer stay those of release 1.2, and both grades are signed off on the
new layout as before.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.2
     - Release 1.3
   * - ``ID`` (0x00)
     - 0x52440801 at TAPS 8, revision 0x01
     - 0x52440802, revision 0x02
   * - ``DROP_COUNT`` (0x34)
     - counts every drop and wraps at 2^32
     - adds no drop while bit 31 of the live count is set, so it stops at
       0x80000000 or 0x80000001 and never wraps

A value of ``DROP_COUNT`` with bit 31 set means at least 2^31 drops. The
snapshot and the register read are unchanged. ``EVENT_COUNT``,
``FRAME_COUNT`` and every other register, the event function, the ports and
pins, the modes, the clocks, the scan chains, the memory test and the outline
are those of release 1.2.

Changes since 1.2
-----------------

* RTL, model, specification and interface carry the two register changes.
  The testbench differs from release 1.2 only in the ID that it expects and
  in two FIGURE lines that give the memory test's window.
* Layout: the rebuilt release 1.2 layout with the change file
  flow/release_1_3.change applied. The drop count's step bits reach the
  adder through two inverters and two NOR2 of cluster 64, ``hrdata[0]``
  loses ``sel_id`` through a NAND2 of cluster 54 and ``hrdata[1]`` gains it
  through an A21OI of cluster 55. Twenty nets were routed again (run 028).
* Changed masks: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3
  and Via4. TopVia1, TopMetal1 and every base layer are unchanged
  (``make mask-diff``, runs 028 and 029).
* The base: ``make base`` rebuilds the release 1.2 layout from the sources
  and flow of commit ca0186d, and ``make base-check`` finds its GDS and SPEF
  sums equal to those committed at 22f5179.
* New checks: the drop count's unit bench (``make unit-drop-count``), the
  proofs of the predictor's four registered flags (``make flag-proof``), the
  refusals of the metal ECO script (``make eco-metal-refusals``), the layer
  comparison (``make mask-diff``, ``make mask-diff-fault``), the base sum
  check and its fault (``make base-fault``), and the slack of the patched
  cones (``make cone-slack``).
* The SDC view check allows each path group its measured change of clock
  reconvergence credit and reference arrival, in place of a flat 60 ps.
* The memory test's power and drop come from the sign-off's own power and
  ir checks (signoff/reindeer_det_mbist.toml). The own power script, which
  read 11% under the sign-off because the router costs the scan flops'
  clock pins from their conditioned tables only, is retired (run 027).
* Both grade configurations take their shared implementation part from
  signoff/reindeer_det.implementation.toml.
* The flow from synthesis runs on the patched RTL to a routed layout, as the
  start of the next all-layer revision, with the clock port as a possible
  feed for a 2P SRAM's clock (run 028). That layout is not the release.

Views
-----

The LEF differs from release 1.2 only in its header. The SDC views differ
only in their header and in the ``hclk`` reference register
(``u_ahb_regs.sig1[19]`` in place of ``sig0[25]``), with the same budgets.
The Liberty views and the netlist are those of the ECO layout, and the
Liberty check passes at both corners (worst arc difference 7.5 ps at the slow
corner). The SHA-256 sums of the GDS and SPEF of release 1.3::

    2b0afd4af89361dc757711a913755fde21e263964be53230d0c338604978b431  reindeer_det.gds
    ae4d7761d060a7c6667c08d9bb3e54fd08d8de442676eea33823ccbdf61d21fd  reindeer_det_slow.spef
    833c3eee1b412b3a28d84742faf923780ea579df6cc69777887da6db1a5f5a40  reindeer_det_fast.spef

Sign-off
--------

The whole sign-off of the ECO layout under both configurations (run 029)
ended in SIGNOFF PASS each, with nothing pending, and the project's own checks
passed on the same layout. ``equiv`` compares the ECO netlist with the
patched RTL's synthesis, ``rtl`` with the patched RTL, and ``frozen`` keeps
the base layers, pins and outline of the rebuilt release 1.2 layout, whose
sums equal those of release 1.2 (run 028). The release sign-off of both
(run 030) ran from a fresh clone of commit a1602ea with
``make signoff SIGNOFF_ARGS=--release`` in about 29 minutes, the base, the ECO
and the views included: SIGNOFF PASS under each configuration, all 20 faults
caught, every recorded figure met again, and 0 of the project's own steps
failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz
     - 120 MHz
   * - Setup slack, worst of both modes and all corners
     - +0.115 ns
     - +1.408 ns
   * - Hold slack, fast corner
     - +0.082 ns
     - +0.082 ns
   * - Patched cones, setup (before the change)
     - +0.632 ns (+1.028 ns)
     - +2.248 ns (+2.644 ns)
   * - Power, workload
     - 105.1 mW
     - 84.8 mW
   * - Power during a memory test (sign-off)
     - 31.19 mW
     - not measured
   * - Static IR drop, fed along every strap (sign-off)
     - 0.13%, and 0.095% during a memory test
     - 0.10%
   * - Static IR drop, feed plan of the integration notes
     - 2.62 mV, and 1.97 mV during a memory test
     - 2.10 mV
   * - Spares used and left
     - 6, 669
     - the same layout
   * - Nets routed again, changed masks
     - 20; Metal1 to Metal5, Via1 to Via4
     - the same layout
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - Coverage, lines and branches
     - 99.4%, 99.0%
     - 99.4%, 99.0%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Open items
----------

Nothing is on a pending list. The A21OI and NAND2 that the change replaced
stay in the layout with no load. The flow from synthesis on the patched RTL
was judged by the sign-off's slack check only, and it is not the release. The
other known limits stand and are listed in the integration notes, section
Known limits, and in the README of commit a1602ea.

Release 1.2
===========

Release 1.2 adds a 150 MHz speed grade. One RTL and one layout, in the frozen
outline of release 1.0, are signed off as two grades: ``reindeer_det`` with
the requirements' limits at 120 MHz, unchanged, and ``reindeer_det_150`` with
the grade's limits at 6.667 ns. The grade serves a sensor line rate of
281 kHz, 512 pixels in every 533-cycle line. The function, the ports, the
registers, the modes, ``hclk``, the scan chains and the memory test are those
of release 1.1. It is commit 22f5179 of the repository, and its layout and
views were built from the sources of commit ca0186d. The review of the grade's plan found S1 to S3, and each is
closed by a run.

Changes since 1.1
-----------------

* Constraints: ``constraints/functional.sdc`` holds the functional
  constraints with the pixel period, its uncertainty and the pixel and event
  budgets as variables. ``func.sdc`` sets them for 120 MHz and
  ``func_150.sdc`` for 150 MHz (4.333 ns pixel inputs, 3 ns event link and
  memory test outputs, 0.2 ns uncertainty, one-period bounds of 6.667 ns).
  ``scan_shift`` is unchanged.
* RTL, each change from a class of the 150 MHz report and bit-exact:
  ``MF_STAGES`` 3 with the detector's score delay at six stages, the noise
  estimator's stages rebalanced within ``NE_STAGES`` 9, the E4 bank choice
  and the swap-in select registered a stage earlier, the CF read-back
  captured at the macro outputs with the tap selected a cycle later, the
  score magnitudes carried in the detector's last delay stage, and the upper
  halves of ``FRAME_COUNT`` and ``EVENT_COUNT`` stepping on a registered
  carry. The latency stays 21 and the adaptation distance 5.
* The zone read's coefficient is ready one ``pix_clk`` cycle later, inside
  ``ZONE_READ_BUSY`` as before (interface, Commands).
* 33,158 logic cells (32,237), 6,089 flops (5,842), starting utilization
  56.25% (55.5%).
* The clock tree step leads the 2P clock pins by 0.94 to 1.12 ns (about
  0.63 ns in 1.1) and keeps the CF clocks at about 0.6 ns. The ECO stage
  aims at 0.07 ns of setup (0.08 ns).
* New checks: the clock report gives each 2P clock pin's lead and each
  predictor loop stage's slack, ``make unit-counters`` takes both counters
  across the carry of their lower halves, and the SDC view check measures
  the reference registers. ``make signoff`` runs both configurations, and
  the netlist memory test and the test power run at 6.667 ns.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - File
     - Bytes
     - Check (run 025)
   * - ``reindeer_det.lef``
     - 95,692
     - pins equal to the routed DEF and the Liberty
   * - ``reindeer_det_slow.lib``, ``reindeer_det_fast.lib``
     - 588,564, 580,643
     - 2,142 arc values a corner within 7.5 ps of static timing at the slow
       corner, limit values within 0.01 ps
   * - ``reindeer_det.v``
     - 5,322,385
     - the final netlist
   * - ``reindeer_det_func.sdc``, ``reindeer_det_func_150.sdc``,
       ``reindeer_det_scan_shift.sdc``
     - 9,874, 10,060, 7,245
     - same slack in every path group as the project's constraints with
       both corners loaded
   * - ``reindeer_det.gds``
     - 52,131,312
     - the sign-off's DRC and LVS
   * - ``reindeer_det_slow.spef``, ``reindeer_det_fast.spef``
     - 43,856,934, 43,879,550
     - extracted from the routed DEF

::

    db995b27c925c27ee0204a6a64567635405b02ba6f0f35d30e3f907fdf0998b9  reindeer_det.gds
    3afe076c877705104d81f0143ec43febd88e1c0268d5dbc605109f73ca4f0272  reindeer_det_slow.spef
    07b11c969024a3094d0482aa3ae91df81e2a0599a05e203fc8b2dbd0010941ce  reindeer_det_fast.spef

Sign-off
--------

The whole sign-off of the final layout under both configurations (run 025)
ended in SIGNOFF PASS each, with nothing pending, and the project's own checks
passed on the same layout. The release sign-off of both (run 026) ran from a
clean checkout of commit 22f5179 with ``make signoff SIGNOFF_ARGS=--release``
in about 25 minutes, the rebuild from synthesis included: SIGNOFF PASS under
each configuration, all 18 faults caught, every recorded figure met again,
and 0 of the project's own steps failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz
     - 120 MHz
   * - Setup slack, worst of both modes and all corners
     - +0.115 ns
     - +1.408 ns
   * - Hold slack, fast corner
     - +0.082 ns
     - +0.082 ns
   * - Power, workload
     - 105.1 mW
     - 84.8 mW
   * - Power during a memory test (own script)
     - 26.3 mW
     - not measured
   * - Static IR drop, fed along every strap (sign-off)
     - 0.13%
     - 0.10%
   * - Static IR drop, feed plan of the integration notes
     - 2.62 mV, and 1.91 mV during a memory test
     - 2.10 mV
   * - 2P clock lead (S1)
     - 0.942 to 1.115 ns
     - the same layout
   * - Coverage, lines and branches
     - 99.4%, 99.2%
     - 99.4%, 99.2%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Open items
----------

Nothing is on a pending list. Mutant 29 (the event count's carry stuck at 0)
survives the testbench, which this release keeps as it was and which cannot
reach 65,536 events, and the counters' unit bench catches it. The predictor
loop closed without the planned placement region, net sizing or useful skew,
and the region, when tried, cost CS its 2P clock lead. The other known limits
stand and are listed in the integration notes, section Known limits, and in
the README of commit 22f5179.

Release 1.1
===========

Release 1.1 adds a memory built-in self-test of the seven SRAMs to the block
of release 1.0, in the same frozen outline and with the same pixel function,
modes, clocks and port budgets. It is an RTL change after release, made for
the review of the memory test plan (findings M1 to M5). It is commit
cb30026 of the repository, and its layout and views were built from the
sources of commit 7a3a89c.

Changes since 1.0
-----------------

* Three ports on the south edge: ``mbist_start`` (asynchronous, synchronized
  inside), ``mbist_done`` and ``mbist_fail`` (registered on ``pix_clk``, with
  the event link's output budget of 3.75 ns).
* ``MBIST_STATUS`` at 0x3C (busy, done, fail, held and a flag for each SRAM)
  and ``STATUS`` bit 6, ``MBIST_HOLD``. Unused bits still read 0, and ``ID``
  is unchanged.
* A test is March C- with a solid and a checkerboard background and a
  bit-mask element in two phases, writing on port A and then on port B, and
  takes 28,843 ``pix_clk`` cycles. The block takes no pixel from the start of
  a test until the next pixel reset.
* 32,237 logic cells (30,638), 5,842 flops (5,518), starting utilization
  55.5% (54.1%) in the unchanged outline.
* The testbench's SRAM models carry faults chosen by a plusarg, and the
  sign-off uses them as the macros' models. Two pairs of release 1.0's tests
  share a run each, to keep twelve runs.
* New checks: ``make mbist-netlist`` (run by ``make signoff``) and
  ``make test-power``. The four-state and test-mode runs include the memory
  test, the floorplan check covers the new pins and the collars' flops, the
  clock report shows each port's two clock pins on one net and every BIST_EN
  pin timed, and the Liberty check also compares ``minimum_period``, pulse
  widths and input transition limits.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - File
     - Bytes
     - Check (run 022)
   * - ``reindeer_det.lef``
     - 96,807
     - pins equal to the routed DEF and the Liberty
   * - ``reindeer_det_slow.lib``, ``reindeer_det_fast.lib``
     - 590,364, 587,462
     - 2,142 arc values a corner within 8.7 ps of static timing, 98 limit
       values within 0.01 ps
   * - ``reindeer_det.v``
     - 5,199,844
     - the final netlist
   * - ``reindeer_det_func.sdc``, ``reindeer_det_scan_shift.sdc``
     - 9,765, 7,253
     - same slack in every path group as the project's constraints
   * - ``reindeer_det.gds``
     - 50,402,114
     - the sign-off's DRC and LVS
   * - ``reindeer_det_slow.spef``, ``reindeer_det_fast.spef``
     - 42,686,369, 42,708,338
     - extracted from the routed DEF

::

    e1905e0fe7b45b299e902e8c00f20cfe8d11847b0915b9b307bc6c7d98570407  reindeer_det.gds
    0ca8f2cccb8dd834e09e0b4c665dcfa6eef9eee4c6895f4ffbe28fe39920a964  reindeer_det_slow.spef
    f77a2ad9f86ac7549fe6e7aeffb8b226d9537e70494855b4665250e156f20ecd  reindeer_det_fast.spef

Sign-off
--------

The whole sign-off of the final layout (run 022) ended in SIGNOFF PASS with
nothing pending, and the project's own checks passed on the same layout. The
release sign-off (run 023) ran from a clean checkout of commit cb30026 with
``make signoff SIGNOFF_ARGS=--release`` and took 609 s, the rebuild from
synthesis included: SIGNOFF PASS, 32 checks passed, all 17 faults caught,
every recorded figure met again, and 0 of the project's own steps failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and all corners
     - +1.076 ns
   * - Hold slack, fast corner
     - +0.055 ns
   * - Power, workload
     - 82.3 mW
   * - Power during a memory test (own script, run 021)
     - about 21 mW
   * - Static IR drop, fed along every strap (sign-off)
     - 0.08%
   * - Static IR drop, feed plan of the integration notes
     - 1.64 mV, and 0.91 mV during a memory test (run 021)
   * - Coverage, lines and branches
     - 99.8%, 99.7%
   * - Mutants caught, all and control
     - 30 of 30, 18 of 20

Open items
----------

Nothing is on a pending list. The memory test leaves the port B read path of
the 2P SRAMs, the bits that the function never reads and the functional paths
into the SRAMs untested. The other known limits of release 1.0 stand, apart
from the missing test path of the SRAMs, and are listed in the integration
notes, section Known limits.

Release 1.0
===========

Release 1.0 delivers ``reindeer_det``, one channel of the defect detector, as
a flat IHP SG13G2 hard macro of 1959.36 x 1315.44 um with seven SRAMs, 30,638
logic cells at TAPS 8 and 675 spare gates. It is commit 9e8188c of the
repository. The layout and the views were built from the sources of commit
e6035b5, the last commit that changed the RTL, constraints, flow scripts,
tool settings or design.json. The function is frozen at the RTL of commit
f3d817c.

Views
-----

The text views are committed in views/. Each names its generator and the
commit of its sources in its header. The GDS and the SPEF files are built by
``make views`` and are identified by their sums, which views/SHA256SUMS holds
and ``make view-sums`` checks.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - File
     - Bytes
     - Check (run 016, repeated on the final layout)
   * - ``reindeer_det.lef``
     - 94,101
     - pins equal to the routed DEF and the Liberty, Metal1 to TopMetal1
       blocked outside the pins
   * - ``reindeer_det_slow.lib``
     - 585,937
     - 2,118 arc values within 6 ps of static timing of the routed block
       (limit 10 ps), clock pin capacitance within 1 fF
   * - ``reindeer_det_fast.lib``
     - 593,463
     - as the slow view, within 7 ps
   * - ``reindeer_det.v``
     - 4,960,396
     - the final netlist, proved equal to the synthesized one (equiv) and
       compared with the RTL (rtl, 85 of 18,756 points by random cycles),
       scan chains flushed by ``make scan-sim``
   * - ``reindeer_det_func.sdc``
     - 7,843
     - same slack in every path group as the project's constraints, with
       both corners loaded
   * - ``reindeer_det_scan_shift.sdc``
     - 6,360
     - as the func SDC
   * - ``reindeer_det.gds``
     - 47,948,302
     - the sign-off's DRC and LVS (run 018 and run 019)
   * - ``reindeer_det_slow.spef``, ``reindeer_det_fast.spef``
     - 40,150,688, 40,171,023
     - extracted from the routed DEF with the kit's rules at 1.12 and 0.88
       times their capacitance

::

    43487fe1f135f53b2f6bc3d9f7d7525b3cec9e87852f57c71c6e0034783fe305  reindeer_det.gds
    25ab5b1f14f4330feb26618719e23600b0682d3990d8cc98e597f56df8f6c3ef  reindeer_det_slow.spef
    86369945e7d376599b1b99a6a01aac5441c07555d4c7adf02e89d51a3c01d5cf  reindeer_det_fast.spef

Every whole sign-off compares the committed text views and the sums with
those just built (its rebuilt check). How integration reads each view is in
*Reindeer-DET integration notes*, section Hand-off views.

Sign-off
--------

The release sign-off (run 019) ran from a clean checkout of commit 9e8188c
with ``make signoff SIGNOFF_ARGS=--release`` and took 664 s, the rebuild from
synthesis included::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        36 of 36 items passed, 78 s
    PASS  drc          3 of 3 items passed, 434 s
    PASS  lvs          11 of 11 items passed, 425 s
    PASS  faults       17 of 17 items passed, 81 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS reindeer_det: 32 passed; not applicable: frozen, levels
    view_sums: pass, 3 files
    signoff: 0 steps failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and all corners
     - +1.115 ns
   * - Hold slack, fast corner
     - +0.040 ns
   * - Power, workload
     - 82.9 mW
   * - Static IR drop, fed along every strap (sign-off)
     - 0.08%
   * - Static IR drop, feed plan of the integration notes (run 014)
     - 1.72 mV
   * - Coverage, lines and branches
     - 100%, 99.6%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20

The kit's extra DRC rules, which a release of over 10,000 cells leaves out,
passed in the whole sign-off of run 018.

Tools
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Tool and version
   * - Sign-off
     - ``signoff`` 1.6d
   * - Synthesis, placement and routing, simulation, equivalence
     - the versions in *Tools*, section Versions
   * - Pictures, hand-off SPEF, fill timing
     - OpenROAD 26Q2
   * - GDS merge, fill generator, kit DRC
     - KLayout 0.30.8
   * - Testbench in the sign-off
     - Verilator 5.046
   * - Model, scripts
     - Python 3.11.7 with NumPy
   * - Process design kit
     - IHP SG13G2 as installed under ``$PDK_ROOT``

Open items
----------

Nothing is on a pending list. These limits are known and stand in the
integration notes, section Known limits:

* The SRAM arrays have no production test path (no BIST access at the pins).
* The block carries no fill. The kit's fill generator at its defaults leaves
  Metal1 to Metal5 under their 35% minimum, and a denser metal fill in its
  place meets the density rules (run 015); the kit's extra DRC rules were not
  run on it.
* The IR feed plan was analysed with ideal sources at the feed points
  (run 014).
* A fabric reset during an open command needs the ``pix_clk`` period to be at
  most the ``hclk`` period less 8.333 ns (design review C1).
* Lines that are not 512 pixels give undefined scores until a zone reset and
  a frame start after a full line.
* Mutants 91 and 93 survive the sign-off's mutant check, and 25 survives it
  but is proved equal at its module (runs 013 and 017).
* The metal-only ECO script supports inversions only.

Rebuilding a release
====================

Every release stays buildable from its commit. The commit is checked out
into a fresh clone with an empty build folder, and
``make signoff SIGNOFF_ARGS=--release`` rebuilds it and signs it off.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release sign-off
   * - 2.0
     - feded92, layout from the sources of c213625
     - run 047
   * - 1.5
     - a34f57a, views from the sources of af6ea0f
     - run 042
   * - 1.4
     - 0c52a48, views from the sources of 30d4527
     - run 036
   * - 1.3
     - a1602ea
     - run 030
   * - 1.2
     - 22f5179, layout from the sources of ca0186d
     - run 026
   * - 1.1
     - cb30026, layout from the sources of 7a3a89c
     - run 023
   * - 1.0
     - 9e8188c, layout from the sources of e6035b5
     - run 019

Release 1.3 rebuilds the release 1.2 base from commit ca0186d inside its own
clone, so that clone needs the whole history. The views of each release are
those of views/ at its commit. Each of these sign-offs passed against the
lock of its day. Against today's lock, every release before 2.0 fails its
lock item (`Lock history`_).

Lock history
============

The lock of release 2.0 holds the testbench, the fault models of the 1P
64x64 and 1P 256x64 SRAMs, the clock gate model, the vector cases with the
case ``evenline``, and both limits files. The limits files hold release
2.0's frozen outline as the die-area goal of each grade (2,232,713 to
2,232,714 um2). ``signoff lock`` at the commit of an earlier release
therefore fails on these files:

.. list-table::
   :header-rows: 1

   * - Release
     - Files that fail today's lock
     - Reason
   * - 1.3, 1.4, 1.5
     - both limits files, the 1P 256x64 fault model and the seven files of
       the case ``evenline`` (ten files)
     - the limits files now hold release 2.0's die-area goal, and the fault
       model and the case came with release 2.0
   * - 1.1, 1.2
     - the ten files and the testbench
     - the testbench there expects ``ID`` 0x01
   * - 1.0
     - the ten files, the testbench and the 1P 64x64 fault model
     - the fault models came with release 1.1

A release sign-off of any of them therefore fails its lock item against
today's lock. Those sign-offs were not run again after runs 019, 023, 026,
030, 036 and 042, which passed against the lock of their day. Commit 93563d5
put the limits file of release 2.1's 160 MHz grade in signoff/, equal to the
locked one. The limits files of all three grades now set ``cells`` to
31,000, so releases 2.0 and 2.1 also fail today's lock on them.

Other targets
=============

Besides the flow stages, ``make signoff`` and the view targets, the Makefile
holds targets that leave the release alone. ``make bench`` runs the testbench
(``PIXEL_PERIOD=6.667`` or ``6.25`` for the other grades), and ``LOOP_REGION=1
make place PNR=build/pnr-NAME`` repeats the loop region trial of run 049.
``make pin-plan`` writes flow/pins.txt again for a new outline (integration
notes, Pins). The fill checks that ``make signoff`` leaves out take a few
minutes to half an hour each: ``fill-extraction``, ``fill-cost``,
``activ-fill-drc``, ``filler-gds fill-rules-drc``, ``fill-frame`` and
``fill-markers-drc`` (``fill-rules-fault`` and ``FRAME_KEEPOUT=0`` show two of
them failing). ``make eco-metal ECO_START=<routed folder> ECO_DIR=<folder>
ECO_CHANGE=<file>`` makes a metal-only change (integration notes, Spare cells
and ECO). ``power-split SIGNOFF_POWER=<folder>``, ``power-router``
(``POWER_LAYOUT``), ``load-rates``, ``sram-power-account``, ``ir-feed``,
``route-bands``, ``cone-slack``, ``mutant-proof``, ``fill-trial`` and
``fill-final`` serve analysis. ``make clock-report
CLOCK_POWER=build/signoff/full/power/instances.tsv`` adds the clock tree's
power by level.

Run 053: layout of the mended RTL
=================================

Two defects of release 2.1's RTL were mended at commit 5c8219e, and the
block was laid out again from synthesis with the flow of release 2.1,
unchanged, into release 2.0's outline with its macro places and pins.

Defects
-------

**Frames taller than 4,096 lines.** ``pixel_input`` counts the line tag
modulo 4,096, and four decisions took a tag of 0 to 4 for the top of the
frame: the line buffer zeroed the taps above while ``l2_line`` was below
the tap's line offset, the noise estimator restarted the column sums at tag
0 and masked the subtracted square for tags 0 to 4, and the detector scored
no window while ``q_line`` was below 4. At the wrap the block therefore acted
as at a new frame. The events of centre lines 4,094 to 4,097 were lost, and
from line 4,096 on the residuals, coefficients, scores and noise levels left
the model's. ``pixel_input`` now sets ``p1_tall`` from the line after line
4,095 to the end of the frame. The flag rides with the tag through the line
buffer, predictor, residual lines and noise estimator, and each of the four
decisions reads it. The tag and the event's centre line field still wrap.

**A memory-test abort that is lost.** ``mbist_sequencer`` read the
synchronized ``mbist_start`` only at its decisions (end of the entry guard,
each element's end, the test's end). A low that was over by then was not an
abort, and the test ran on to ``mbist_done``. The sequencer now sets
``aborted`` while a test runs and the level is low, clears it while idle,
and proceeds at each decision only on a high level that has not fallen.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of release 2.1
     - Mended RTL
   * - ``make block-tall`` (case ``tall``, 4,104 lines)
     - fails: centre lines 4,094 to 4,097 send no event, 8 lines differ in
       count or digest, 2,034,129 events against the model's 2,036,091
     - passes in about 3 s, every line and the 6,958 words around the wrap
       equal
   * - ``make block-mbist-abort``
     - fails with 7 errors: ``mbist_done`` rises 9,313 cycles after the
       rise, ``BUSY`` falls at cycle 9,325
     - passes in 0.7 s
   * - Testbench (sign-off bench, 16 runs)
     - passes
     - passes

The planted faults ``tall_flag_never_set`` and ``mbist_abort_forgotten``
fail the two benches. The three-cycle low in the entry guard passes on both
RTLs, because a level of three cycles after a rise is still low at the
guard's decision. The sign-off's mutant draw now holds a mutant of
``p1_tall``'s frame-start condition, which the testbench cannot reach; the
tall bench fails on it when it is written out as RTL.

Layout
------

Synthesis gave 31,270 cells (release 2.1: 31,233). The flow ran from
synthesis to the filled GDS in 144 s on eight threads. The detailed route
took 300, 21, 7, 3, 3 and 0 markers by pass (295, 22, 8, 4, 4 and 0). The
flow is deterministic: a later run of the stages from the clock tree, after
a change of the tool include, gave the same final DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - Sign-off's slack check, slow corner, with the fill
     - Release 2.1
     - Run 053
   * - Setup at 120, 150, 160 MHz
     - +1.412, +0.557, +0.152 ns
     - +1.289, +0.552, +0.147 ns
   * - Hold, fast corner
     - +0.074 ns
     - +0.058 ns
   * - Register mean of ``pix_clk``, slow corner
     - 1.708 ns
     - 1.809 ns
   * - SRAM clocks ahead of it
     - 0.638 (RL1) to 0.755 ns
     - 0.677 (CF1) to 0.803 ns (LB)
   * - Hold buffers, of them driving an SRAM pin
     - 314, 73
     - 175, 64

The worst hold endpoints are now scan data pins of tag registers, whose
chain neighbours lie close (``u_line_buffer.l2_frame[6]`` from
``u_pixel_input.p1_frame[7]``, +0.058 ns in both modes). RL1's clock lead
is 0.681 ns, above the tree step's aim of 0.64 ns.

Views and metal ECO
-------------------

The views of this layout are commit ca7f81c (sources of commit df2b5eb).
``make view-checks`` and ``make drop-in-check`` passed: the abstract has
release 2.0's outline, class and 190 pins with 332 port shapes.

``make eco-metal`` with tests/eco/trial.change ran on this layout, and
``make mask-diff`` found changes on metal and via layers only. ``make
eco-metal-refusals`` fails on this layout and on release 2.1's, because its
change files name cells of release 1.2's netlist (``_35485_``,
``_35497_``), which are other cells now. They run at commit a1602ea on the
release 1.2 layout that ``make base`` builds there (run 028). They were not
run there again.

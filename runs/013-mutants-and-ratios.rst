Run 013: lines of other lengths, clock ratios and the zone read mutants
=======================================================================

Run 007 left mutants 106 and 111 in the zone read handshake, because the
testbench ran the two clocks at one ratio only (``pix_clk`` 8.333 ns, ``hclk``
20 ns). Mutant 106 raises the acknowledge before the read data are captured.
At that ratio the fabric side takes the data at least 40 ns after the
acknowledge, and the pixel side has the right data by then. Mutant 111 repeats
the read for as long as the request stays high, so the data change while the
handshake is open. At that ratio the fabric side takes them before a
write-back of the zone can come in between.

The specification now states the range of clock ratios (Clock ratio) and what
lines of other lengths do (Lines of other lengths). Two runs are added, and
run ``test=postreset`` becomes the last part of ``test=resets``, which keeps
the testbench at the sign-off's limit of twelve runs.

``test=ratios`` restarts both clocks, with both resets held, at two ends of the
range and four phases each. At one end ``hclk`` runs at twelve ``pix_clk``
periods, and at the other at a quarter of one. At each point it runs the zones
case with an APPLY and a zone reset written in mid-frame, checks every event
and a snapshot taken in mid-frame, and reads back 48 coefficients, each
different from the one before. At the slow ``hclk`` it also pauses the pixels
a few columns into the next zone, starts a zone read of the zone before, and
resumes the pixels so that the zone is written back before the fabric side
takes the result, which must be the coefficient stored at the pause. Mutant
106 fails the read-back at the fast ``hclk``, where the fabric side takes the
data less than one ``pix_clk`` period after the acknowledge. Mutant 111 fails
the read across the write-back.

``test=oddlines`` drives the new case ``oddlines``. Frame 1 holds a short line
(line 6, 300 pixels) and a long one (line 8, 700 pixels) and has ``THRESH`` 0,
so every window that the tags complete raises both events. Frame 2 resets the
zones after a full line. The model gives the events of frame 1 up to line 6
and all the events of frames 0 and 2. The testbench checks these word by word,
and the other events of frame 1 by their tags and the detection rule. A second
pass holds ``evt_ready`` low over the odd lines and checks that
``DROP_COUNT`` is the number of windows less the transfers. Then all 32 zones
are read back against the model. The nine other cases regenerate
byte-identical with the changed model.

The runs were made on the working tree of cff37a8 with this record's files,
the mutant check with seven jobs on seven cores::

   signoff run signoff/reindeer_det.toml --only design,bench,coverage,mutants -j 7 --out build/signoff-bench-mut

Results
-------

::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 249 s
           note: survivor 25 (all): rtl/booth_partial_products.sv:30: 'triplet[1] & triplet[0]' stuck at 0, ...
           note: survivor 91 (control): rtl/config_sync.sv:420: u_config_sync.zone_read_take stuck at 1 ...
           note: survivor 93 (control): rtl/config_sync.sv:420: u_config_sync.zone_read_take stuck at 1 ...
   figures: bench_pixels_per_cycle=0.9606 bench_adaptation_pixels=5

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 007 (a80aa54)
     - This run
   * - bench runs
     - 11
     - 12
   * - simulation of all runs in Verilator
     - about 14 s
     - 19.1 s
   * - mutants over all modules
     - 29 of 30
     - 29 of 30
   * - mutants in control logic
     - 16 of 20
     - 18 of 20
   * - survivors
     - 25, 91, 93, 106, 111
     - 25, 91, 93
   * - lines covered
     - 100%
     - 100% (658 of 658)
   * - branches covered
     - 99.6%
     - 99.6% (266 of 267, the ``test_mode`` arm of ``reset_sync``)

The mutants are drawn with a fixed seed, so the survivors keep their numbers.
106 and 111 are caught by ``test=ratios``. Mutants 91 and 93 reload the zone
read's selection in every cycle instead of at the take. The held selection
changes only when a handshake starts, and within the specified range the
pixel side has then finished with the previous one, so no test at the ports
can tell them apart. Mutant 25 was left to the equivalence checker (run 017).

Each run alone, in Verilator on three cores: ``test=oddlines`` 0.70 s,
``test=ratios`` 2.48 s, ``test=resets`` with the post-reset sweep 7.27 s. All
twelve runs also pass in the simulator, in 6.4 s together.

Checks seen to fail
-------------------

With one pixel of the recovery frame changed in a copy of the case,
``test=oddlines`` stopped after 20 errors, all in frame 2. A change of one
pixel after the short line of frame 1 was not reported, as the specification
allows. The first version of ``test=ratios`` failed at one point because it
sent APPLY without staging frame 1's set first. That was an error of the
testbench and was corrected.

The bound on a fabric reset during an open handshake was tried with a variant
of the testbench that is not kept. It starts a zone read, asserts ``hresetn``
at 60 points over 7.5 ``pix_clk`` periods, and writes a new ``ZONE_SEL`` and
ZONE_READ in the first cycles after the release. With ``pix_clk`` at 8.333 ns:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``hclk`` period
     - new selection returned
     - withdrawn selection returned
   * - 20, 12, 9 and 8.3 ns
     - 60 of 60
     - 0
   * - 6 ns
     - 59 of 60
     - 1
   * - 2.084 ns
     - 49 of 60
     - 11

The simulation has no delays, so the withdrawn request shows as soon as
``pix_clk`` is slower than ``hclk``. The specification adds the two crossing
delays to the bound.

Not checked
-----------

The ratios were run in RTL simulation only, with no delays, and ``hclk`` was
scaled instead of ``pix_clk``, because the sign-off gives every run the
``pix_clk`` period of design.json. The fabric reset and pixel reset sweeps of
``test=resets`` run at the nominal ratio only. Lines of other lengths were
tried in mid-frame of one case. A short first line of a frame, odd lines in
the first five lines, where the column sums are masked, and several frames of
odd lines before the recovery were not run.

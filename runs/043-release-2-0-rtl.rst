Run 043: release 2.0 RTL on single-port line memories, and its freeze
====================================================================

LB, RL0, RL1 and CS moved from the 2P 512x32 SRAM to the 1P 256x64 one, with
two columns a word and one access slot per element (specification, Line
memory words). The runs below were made on the commits from 0caf685 to
d9fecf3, which is the RTL freeze.

Schedule as built
-----------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Slot stage
     - Read at even column 2k
     - Write at odd column 2w+1
     - Even half of the write
     - Capture clock
   * - LB
     - P1
     - word k+1, used at L2 as column x+2
     - word w, with REN low
     - L1's pixel and the captured word's line y-1
     - the advance after a read
   * - RL0, RL1
     - L2 (second stage of M)
     - word k+1, used at L2
     - word w
     - window column 0 at L3
     - the advance after a read
   * - CS
     - N2 (second stage of Q)
     - word k+1, used at N2
     - word w
     - ``window_sums[0]`` at N3
     - the advance after a read

No staging register was needed, because the even half of every write is
still one stage behind the writing element. The flops added at synthesis,
against release 1.5's netlist (run 040):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.5
     - Release 2.0
     - Change
   * - LB capture flops, collar
     - 24, 44
     - 48, 46
     - +26
   * - RL0 capture flops, collar
     - 30, 44
     - 60, 46
     - +32
   * - RL1 capture flops, collar
     - 20, 44
     - 40, 46
     - +22
   * - CS capture flops, collar
     - 21, 44
     - 42, 46
     - +23
   * - CF0, CF1, CF2 collars (March C+)
     - 35, 35, 35
     - 42, 42, 42
     - +21
   * - sequencer (16 elements)
     - 26
     - 25
     - -1
   * - all registers
     - 6,089
     - 6,212
     - +123

Clock gates: 120, against 119 in release 1.5; the one added is the fresh
flags' gate, below. Synthesis gave 31,240 cells and 1,077,955 um2 with the
macros (553,765 um2 without them), against 30,755 cells and 1,296,884 um2 in
release 1.5, and estimated the 6.667 ns clock met with 0.04 ns to spare.
``TAPS`` stays 8.

Memory test
-----------

With every SRAM on one port the sequencer runs 16 elements, and a March C-
test took 7,257 cycles. The testbench's clean test offers two frames of
pixels during the test and ends them 8,805 cycles after ``mbist_start``
rose, then checks that the test is still running, so that run failed::

   error at 153037.2 ns: the test ended before the pixels did

The middle elements now read each word back after writing it (March C+),
which adds a check of a cell that the write leaves weak or a read disturbs
and makes the test 9,313 cycles long at both periods. The memory test runs
set ``+mbist_cycle_bound=10500``.

The fault model of the 1P 256x64 SRAM (tb/models/sram_1p256_fault.sv) has
the kinds stuck0, stuck1, alias, row_coupling, column_coupling and mask, and
refuses port_b. ``make unit-mbist-1p256`` puts each kind into all four line
memories in a test of its own and passed: every kind flagged all four, the
clean test none, and 100,352 writes with REN low held DOUT. It fails on the
planted fault ``collar_1p_top_bit_dropped`` (``test 2 (stuck0): collar errors
in none, expected in lb rl0 rl1 cs``). The testbench's faults run now plants
``lb:column_coupling:1`` and ``cs:mask:2`` in place of the port B faults.

The fresh flags
---------------

Release 1.5's gate on the predictor's fresh flags failed the adaptation run
in the sign-off's build of the testbench only. That build starts every
register at 0 (two-state, zero start). ``reset_sync``'s second stage then
starts low, the testbench's assertion of ``pix_rst_n`` gives it no falling
edge, and a flop behind a gate that is closed in reset takes no reset until
its gate first opens. The fresh flags reset to ones, so no zone was fresh in
the first frame. The project's simulator starts at X, where X to 0 counts as
a falling edge, so it passed. A five-line reproducer fails the same way in
Verilator with a zero start and passes in the project's simulator and in
Icarus, and the project's simulator gives the sign-off's first error exactly
when the design starts at zero.

The fix opens the gate while the pixel reset is asserted (``fresh_load`` =
not ``rst_n``, or ``zone_reset``, or ``advance`` and ``swap``), as the
collars' gates already did. A walk of the flattened design found every gate
clocked directly from a clock port and every flop on a port or on exactly
one gate, so no gated flop can take data launched at the same edge in either
simulator. Of the ``pix_clk`` gates closed in reset, two hold non-zero reset
values (``next_set``, ``frame_set``), which are never read before their first
load. From a random start, which neither build uses, 5 of 8 starts fail in
the simulator (README).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench`` at 8.333 and 6.667 ns
     - 12 of 12 runs each, testbench unchanged
   * - sign-off bench (``make check``, 120 MHz)
     - 16 of 16 items
   * - coverage (``make check``)
     - 99.56% of lines (901 of 905), 99.15% of branches (351 of 354)
   * - mutants (``make check``)
     - 27 of 30, control 20 of 20
   * - unit benches: counters, drop count, register edge, schedule,
       1P 256x64 memory test; block bench of the even line
     - pass
   * - flag proofs, mutant proof
     - 4 proved; mutant 28 equal both ways
   * - test-mode, four-state (RTL and netlist), scan shift, memory test on
       the routed netlist at 6.667 ns
     - pass (run 044's layout)

The survivors are those of release 1.5 under new numbers: 16 (a bit of the
frame carry's compare) is killed by ``make unit-counters``, 17 (a register
file gate's clock inverted) by ``make unit-register-edge``, and 28 (the Booth
mutant) is proved equal by ``make mutant-proof``.

The D1 tests
------------

``make block-evenline`` sends a frame with a 301-pixel line (case
``evenline``, written by the model's case writer): the events before that
line and every event of the frame after the next zone-reset frame start
equal the model's, every other window gives its events with the right tags,
and 13,806 events are transferred (or, with ``evt_ready`` held low, 10,128
transferred and 3,678 dropped). ``make unit-schedule`` runs the three units
side by side with gaps of 0 to 3 cycles, lines of 301, 511, 512 and 513
pixels, pixel resets and memory test starts at both slot parities, and
checks their outputs and the requests at each macro's pins. Each fails on
its planted fault:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - First failure
   * - ``lb_read_one_word_late``
     - unit-schedule
     - LB: read of word 0 at the slot of column 0 line 0 frame 0, expected a
       read of word 1
   * - ``rl_write_on_even_column``
     - unit-schedule
     - RL0: write of word 1 at the slot of column 0 line 0 frame 0, expected
       a read of word 1
   * - ``cs_write_halves_swapped``
     - unit-schedule
     - CS: word 0 written as 000001690001d910 at column 1 ...
   * - ``lb_slot_parity_toggle``
     - block-evenline
     - events of frame 3: 20 differ from the model or their tags
   * - ``evenline_line_ends_odd``
     - cases-check
     - cases-check: evenline: self-check failed

Not run or not covered
----------------------

The schedule and even-line benches use the kit's SRAM model and TAPS 8 only,
and do not compare partial residual windows, which the specification does
not score. The random-start failures above are not fixed. The memory test's
length rests on the March C+ elements; a third background was not tried.

Run 020: memory test RTL, testbench and mutants
===============================================

Release 1.0 left the seven SRAMs without a production test path. Release 1.1
adds the memory test of the specification (Memory test): a sequencer and one
collar beside each macro, three ports and ``MBIST_STATUS``. The RTL changed in
place (commit 919e687), and the flow runs again from synthesis.

Synthesis of commit 7a3a89c counts 33,250 cells with 5,842 registers, against
31,559 cells and 5,518 registers for release 1.0. The collars hold 281 of the
new flops, the sequencer 28 and the fabric side 14, and there are seven more
clock gates. The sign-off's size check counts the logic cells (run 022). The
plan expected about 2,500 more cells.

The testbench adds two runs from the specification, with SRAM models that
wrap the kit's behavioral cores and carry a fault chosen by a plusarg. To stay
within the sign-off's twelve runs, perframe and applytiming now share one run,
as do detector and backpressure, each test unchanged and started from both
resets. The sign-off's bench check on commit cd80c84 passed every run:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Result
   * - ``test=mbist``
     - 1 ms
     - clean test of 28,843 cycles (bound 29,500), test mode blocks a start,
       abort in mid-test (busy low 993 cycles later), pixel reset with
       ``mbist_start`` high after done starts no test, ``MBIST_STATUS`` during
       a test, across two tests and after ``hresetn``, APPLY, SNAPSHOT, zone
       read and zone reset completing in 8 to 10 ``hclk`` cycles during a
       test, workload after a test and a pixel reset equal to the model
   * - ``test=mbistfaults``
     - 0.7 ms
     - three tests with twelve faults (stuck at 0 and 1, aliased words,
       row and column coupling, a mask bit that does not mask, a lost port B
       write), each memory failing in its own set of tests and every flag
       naming exactly its memory

The checks were seen to fail on bad inputs: a cycle bound of 20,000, faults
placed on the first bit above each memory's compared bits, and a copy of the
RTL without the start block and the enable gates in test mode (the test-mode
run, 6,320 enable failures).

The sign-off's coverage and mutant checks on the same commit passed. Mutant 110
(``port_b`` inverted in RL1's collar) survived, because the order of the write
ports does not change which faults are found. The 2P model now asserts the
specified order, no port A write after a port B write in one test and the first
write on port A, and fails that mutant ("the first BIST write of test 1 is on
port B"). The figures of the final commit are in run 022.

Random start states in Verilator (``+verilator+rand+reset+2``, seeds 1 to 8)
showed false flags and guard errors at seeds 2 and 7. The collars' flops sit
behind a clock gate that was closed outside a test, and a simulation that
starts with the synchronized reset already low sees no reset edge. The gate now
also opens during the reset (commit 7a3a89c), and all eight seeds pass both
memory test runs. The same effect makes the detector's alignment assertion
fire at seeds 2, 3 and 6: its live flags sit behind the gate of ``advance``.
Silicon clears them asynchronously, the netlists carry no assertion, and the
RTL of the detector was left as it is.

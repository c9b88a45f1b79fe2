Run 017: equivalence proof of mutant 25
=======================================

Mutant 25 of the sign-off's draw sets the term ``triplet[1] & triplet[0]``
of ``rtl/booth_partial_products.sv:30`` to 0, so that the negative flag of a
Booth digit equals ``triplet[2]``. The only digit that changes is the triplet
111, whose flag turns from 0 to 1. That digit has a magnitude of zero, so its
row becomes the complement of zero, which after the inverted sign bit is
2^18 - 1 at the row's weight instead of 2^18. The +1 that a negative digit
carries into the free bit of the next row brings the sum back to the same
value. The rows differ and their sum does not. Run 007 left the mutant as a
survivor because the sign-off's own proof on the whole design did not finish
within its time.

The proof was run on the working tree of 3422d5e with this record's scripts, which commit afae388 added,
by ``make mutant-proof`` (``tools/prove_mutant.py``), on the module alone.
The RTL is not changed: the script copies the source into the build folder
and makes the mutated copy there, on all seven digits of the module, which
covers the instance of the draw (``u_predictor.multiplier[1].u_booth``) and
the other seven. A wrapper adds the seven 34-bit rows modulo 2^34, with
``WIDTH`` at 34 as the predictor sets it, and the proof compares that sum for
every value of the 12-bit multiplier and the 18-bit multiplicand. The
predictor reads the rows only through its carry-save tree and the adder of
E2, which add all rows and the constant sign-correction row modulo 2^34, so
an equal sum gives an equal accumulator. The module has no registers, and the
proof is combinational. It runs both ways: the reference of the unmutated
source against the netlist that synthesis makes of the mutated copy, and the
reference of the mutated copy against the netlist of the unmutated source.

.. list-table::
   :header-rows: 1
   :widths: 30 26 26 18

   * - Comparison
     - Mutation
     - Verdict, both ways
     - Time, each way
   * - sum of the rows
     - mutant 25 (line 30)
     - equivalent, exit 0
     - 17.1 s, 16.0 s
   * - every row on its own
     - mutant 25 (line 30)
     - not equivalent, exit 1
     - 0.4 s, 0.2 s
   * - sum of the rows
     - digit 011 no longer doubled (line 29, ``triplet == 3'b011`` at 0)
     - not equivalent, exit 1
     - 0.4 s, 0.3 s
   * - sum of the rows
     - mutant 25, on RTL whose negative digits lose their +1
       (``tests/faults/booth_lost_carry.patch``)
     - not equivalent, exit 1
     - 1.4 s, 1.2 s

The proofs of the table ran on three threads with a budget of 1,800 s. The
proof was repeated on four threads after the script's words for the verdicts
(equal, different, undecided) replaced the checker's own. Lines printed by
``make mutant-proof PROOF_THREADS=4``::

    mutated copy: rtl/booth_partial_products.sv:30 'triplet[1] & triplet[0]' -> '1'b0'
    compared: sum of the 7 rows of rows modulo 2^34, other outputs as they are
    prove_mutant: pass, forward: equal, exit 0, 11.1 s; reverse: equal, exit 0, 12.1 s; compared: sum of the 7 rows of rows modulo 2^34, other outputs as they are

and for the digit 011, which must fail (three threads)::

    prove_mutant: FAIL, forward: different, exit 1, 0.6 s; reverse: different, exit 1, 0.5 s; compared: sum of the 7 rows of rows modulo 2^34, other outputs as they are

The row-by-row comparison fails on ``rows[106]`` first, in the row after a
digit of 111, as the argument above expects.

.. list-table::
   :header-rows: 1

   * - Mutant 25
     - Before
     - After
   * - Sign-off mutant check
     - survivor, proof not finished
     - survivor (not rerun; the check proves on the whole design)
   * - Project's own proof
     - none
     - the sum of the rows is equal, proved both ways in about 17 s

The sign-off's mutant check was not rerun and still counts the mutant as a
survivor, so its figure stays at 29 of 30. The step from the row sum to the
accumulator rests on the tree and the E2 adder working modulo 2^34, which this
proof does not cover. Each direction compares one source with a synthesized
netlist of the other, so synthesis stands in the chain of both directions.

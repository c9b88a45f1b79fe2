Run 054: first whole sign-off of the mended RTL's layout
========================================================

The layout of run 053 (sources of commit df2b5eb, views of commit ca7f81c)
was judged under the three configurations side by side, with ``--record``,
after the views had been committed, and the project's own steps ran after
them. Every check passed at every grade except faults, and one own step
failed::

   PASS  drc          3 of 3 items passed, 1708 s   (120 MHz)
   ERROR faults       23 of 28 items passed, 464 s
         error lb_read_one_word_late: the command fails without the fault: error at 136000: line_buffer:
               tap 1 (0, -1) of column 0 line 0 frame 0 is xxx, expected 000
         error swap_from_e0_zone: the command fails without the fault: flag-proof hit_active: FAIL,
               DONE (ERROR, rc=16)
         error gds_byte_flipped: the command fails without the fault: ... view-sums] Error 1
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL reindeer_det (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record

The 150 and 160 MHz configurations ended the same way. The configurations
took 2,262 s side by side, and the run with the own steps 3,793 s.

Causes
------

* The unit bench of the memory schedule (``make unit-schedule``) wires the
  line buffer, residual lines and noise estimator by name and left their new
  inputs ``p1_tall``, ``r_tall`` and ``n_tall`` open. The line buffer's taps
  then read X from line 0 on, and the bench failed with 212 output errors in
  the line buffer and 35 in the noise estimator. The three faults that this
  bench judges (``lb_read_one_word_late``, ``rl_write_on_even_column``,
  ``cs_write_halves_swapped``) failed for that reason, and so did the own
  step.
* The harnesses of the predictor's flag proofs connect the predictor with a
  wildcard, which found no ``w_tall`` or ``r_tall``, and elaboration
  stopped. The fault ``swap_from_e0_zone``, which ``make flag-proof``
  judges, failed for that reason.
* The project with its build folder was over 3 GB, so the sign-off's copies
  for the faults left out built files over 1 MB. ``make view-sums`` checks
  the sums of four views, and the fault ``gds_byte_flipped`` named only three
  of them as needed, so the netlist view was missing from its copy.

Commit dad38c7 connects the flag in the bench and in both harnesses, and
names the netlist view among the fault's needs. ``make unit-schedule``
then passed, and the four flag proofs were proved by k-induction again. The
whole sign-off at that commit is run 055.

Figures
-------

The run wrote its figures to runs/signoff.csv (commit dad38c7), and they are
those of run 053's table: setup +1.289, +0.552 and +0.147 ns, hold +0.058
ns, workload power 60.53, 75.47 and 80.47 mW, static drop 0.113%, 0.141% and
0.151%, 31,270 synthesized cells, and cell area 709,619 um2. DRC with the
kit's extra rules found 0 markers at each grade (1,668 to 1,708 s), and LVS
was clean.

``make fill-cost`` on this run's timing gave the cost of the fill:

::

   period        setup    no fill       cost       hold    no fill     change
   8.333        +1.289     +1.381      0.092     +0.058     +0.058     +0.000
   6.667        +0.552     +0.661      0.110     +0.058     +0.058     +0.000
   6.250        +0.147     +0.257      0.110     +0.058     +0.058     +0.000

Release 2.1's fill cost 47, 69 and 69 ps. The cause of the difference was
not looked into.

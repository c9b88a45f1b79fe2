Run 042: release sign-off of release 1.5
========================================

Commit a34f57a was cloned afresh into a folder beside the lock, with build/
a link to an empty folder, and ``make signoff SIGNOFF_ARGS=--release`` ran
there with an empty HOME. It built everything from synthesis (the flow,
recovery, fill, three repair rounds, GDS and views), ran the release
sign-off of both configurations with the main DRC rules, and then the
project's own checks::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  drc          3 of 3 items passed, 531 s
   PASS  faults       25 of 25 items passed, 615 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS reindeer_det: 32 passed; not applicable: frozen, levels
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  drc          3 of 3 items passed, 557 s
   PASS  faults       25 of 25 items passed, 525 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS reindeer_det_150: 32 passed; not applicable: frozen, levels
   signoff: 0 steps failed

The rebuilt views equal the committed ones, so the layout and its figures
are those of runs 040 and 041. The record check found every figure of
runs/signoff.csv again, the power goals included. The five faults planted
only at a release passed, among them the repair round's unreachable target
on the gated layout. The whole run took 57 minutes 29 seconds.

Not covered: the kit's extra DRC rules, which a release of this size leaves
out (run 041 ran them on the same layout).

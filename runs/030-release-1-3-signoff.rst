Run 030: release sign-off of release 1.3
========================================

The release sign-off ran from a fresh clone of commit a1602ea, with an empty
build folder and an empty HOME, as ``make signoff SIGNOFF_ARGS=--release``.
It rebuilt the release 1.2 base from the sources of commit ca0186d, checked
its sums, applied the ECO, built the views, signed off both configurations
and ran the project's own checks, in about 29 minutes::

   view_sums: build/base/src/build/pnr/views/reindeer_det.gds matches
   view_sums: build/base/src/build/pnr/views/reindeer_det_slow.spef matches
   view_sums: build/base/src/build/pnr/views/reindeer_det_fast.spef matches
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  frozen       3 of 3 items passed, 171 s
   PASS  rtl          7 of 7 items passed, 382 s
   PASS  faults       20 of 20 items passed, 146 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS reindeer_det: 33 passed; not applicable: levels
   PASS  faults       20 of 20 items passed, 140 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS reindeer_det_150: 33 passed; not applicable: levels
   compare_masks: pass, metal and via layers differ: Metal1.drawing (8/0), Metal2.drawing (10/0), ...
   signoff: 0 steps failed

Nothing was pending. Every recorded figure of run 029 was met again under
both configurations, the five faults planted only at a release were caught,
and the rebuilt views, GDS and SPEF equal the committed copies and sums. The
release bars leave out the kit's extra DRC rules, which were not run on this
layout.

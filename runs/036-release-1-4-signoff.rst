Run 036: release sign-off of release 1.4
========================================

The release sign-off ran from a fresh clone of commit 0c52a48, with an empty
build folder and an empty HOME, as ``make signoff SIGNOFF_ARGS=--release``.
It synthesized the RTL, ran the flow from the floorplan through the fill and
the repair rounds to the GDS, built the views, signed off both
configurations with the release bars and ran the project's own checks, in
55 min 20 s::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  drc          3 of 3 items passed, 577 s
    PASS  faults       22 of 22 items passed, 596 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS reindeer_det: 32 passed; not applicable: frozen, levels
    PASS  drc          3 of 3 items passed, 534 s
    PASS  faults       22 of 22 items passed, 582 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS reindeer_det_150: 32 passed; not applicable: frozen, levels
    pin_list: pass, 188 signal pins as in flow/pins.txt
    view_sums: pass, 3 files
    density_report: every layer of the block within its rule
    figures: power_mw=31.064
    plan 4: limit 10.8 mV, 0 nets over it
    signoff: 0 steps failed

The views, GDS and SPEF built in the clone equal the committed copies and
sums (``rebuilt``, 8 of 8 items), so the layout of this run is the layout of
run 035. Every recorded figure of run 035 was met again. The release bars
leave out the kit's extra DRC rules (590 rules, 577 s and 534 s), which passed in
run 035, and plant five more faults than a whole run (22 in all).

Two earlier release runs did not finish. At commit 22f50fd two of the
release-only faults failed: the clean run of ``eco_unreachable_target`` found
no database, because a fault's build step does not run for it, and
``reset_bypass_netlist`` found no bypass multiplexer on the net named after
the reset synchronizer, which a repair buffer now drives (both fixed in
12e5c99). At 12e5c99 a worker of the Activ fill's process pool died and left
the GDS stage waiting with no load; the stage now fills in one process,
with the same bytes (0c52a48).

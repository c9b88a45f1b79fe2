Run 029: whole sign-off of release 1.3 at both grades
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran at commit 9aa5acb on the ECO layout
in build/eco (views from the sources of commit 95fe434). It rebuilt nothing,
since the base, the ECO and the views were current. Both
configurations judge the ECO layout with the patched RTL, its synthesis
netlist and a ``[frozen]`` section whose start is the rebuilt release 1.2
DEF::

   PASS  equiv        6 of 6 items passed, 152 s
   PASS  frozen       3 of 3 items passed, 155 s
   PASS  rtl          7 of 7 items passed, 409 s
   PASS  drc          3 of 3 items passed, 1314 s
   PASS  faults       15 of 15 items passed, 40 s
   SIGNOFF PASS reindeer_det: 32 passed; not applicable: levels, record
   PASS  drc          3 of 3 items passed, 1230 s
   PASS  faults       15 of 15 items passed, 37 s
   SIGNOFF PASS reindeer_det_150: 32 passed; not applicable: levels, record
   signoff: 0 steps failed

A first run at 95fe434 passed too, but the shared implementation part had put
``scan_shift`` ahead of ``func``, so the sign-off took it as the main mode and
recorded a period of 40 ns. That run was stopped during the 150 MHz grade,
each grade file now lists ``func`` first (commit 9aa5acb), and this run
replaced it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 150 MHz
     - Release 1.2 (run 025)
   * - Setup slack
     - +1.408 ns
     - +0.115 ns
     - +1.408, +0.115 ns
   * - Hold slack, fast corner
     - +0.082 ns
     - +0.082 ns
     - +0.082 ns
   * - Power, workload
     - 84.78 mW
     - 105.06 mW
     - 84.8, 105.1 mW
   * - Static drop, fed over every strap
     - 0.101%
     - 0.127%
     - 0.10%, 0.13%
   * - Static drop, feed plan (``make ir-feed``), VDD and VSS
     - 2.10, 1.53 mV
     - 2.62, 1.91 mV
     - the same
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 20
     - the same
     - not judged
   * - Coverage, lines and branches
     - 99.4%, 99.0%
     - the same
     - 99.4%, 99.2%
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - the same
     - the same
   * - Logic cells of the synthesis netlist
     - 33,250 (34,153 with buffers)
     - the same
     - 33,158

The branch that coverage newly misses is the stop of the drop count, which
the testbench cannot reach. The unit bench covers it. The sign-off's mutant
draw put no mutant on the stop, and its survivors are 29, 91 and 93 as in
release 1.2. The logic cell count is that of the patched RTL's synthesis,
which only the equivalence check reads. The layout keeps the cells of
release 1.2.

The project's own steps all passed on the ECO layout: clock report (2P leads
0.942 to 1.115 ns, loop stages as in release 1.2), floorplan and scan check
(eight chains, lengths as before), scan shift, four-state and test-mode
simulations, the netlist memory test at 6.667 ns, the view checks, the cases
check, both unit benches, the cone slack and the layer comparison::

   check_sdc: scan_shift slow pass, 5 group slacks, largest difference 0.0561 ns (largest allowed 0.0561, largest credit change 0.0557)
   check_liberty: slow corner, 2142 arc values at 3 points, worst difference +0.0075 ns ...
   check_lef: pass, 188 pins as in the Liberty, 190 pins as in the DEF, Metal1 to TopMetal1 covered
   unit-drop-count: pass in 0.2 s (checked 29273 cycles in 9 scenarios ...)
   compare_masks: pass, metal and via layers differ: Metal1.drawing (8/0), Metal2.drawing (10/0), Via1.drawing (19/0), ...

The SDC views' ``hclk`` reference register is ``u_ahb_regs.sig1[19]``, which
lies 0.6 ps from the project's choice at the slow corner.

Memory test power
-----------------

``signoff run signoff/reindeer_det_mbist.toml --only power,ir
--out build/signoff-mbist`` on the ECO layout gave the figures of run 027:
31.19 mW over the 28,843 cycles of the test, 0.095% (1.14 mV) fed over every
strap, and 1.97 mV on VDD and 1.32 mV on VSS with the chip's feed plan
(``make test-power PNR=build/eco``).

Not run: the kit's extra DRC rules, which the release bars leave out, and a
memory test at 120 MHz.

Correction (release 1.4): this run was a whole sign-off, not a release one,
so its DRC ran the kit's extra rules as well (862 KLayout rules, 1,314 s and
1,230 s, against 590 rules in about 530 s in the release run 030). The
sentence above that calls them not run is wrong.

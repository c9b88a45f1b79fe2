============================
Reindeer-DET design review
============================

The plan of Reindeer-DET was reviewed before design work, against the
requirements only, by working concrete cases through it: normal operation,
limits, errors, mode changes and the budgets. Each fault that could be shown
with a failing case is listed below as R1 to R11, with the fix now in the
specification. A second review, made by reading the plan, found five more
cases, S1 to S5. Each of them held for the plan as it then stood, and each row
gives the fix or the reason the design already handles the case. No
requirement was eased.

The status column names the stage of the work whose runs cover the finding.
The results of those runs are kept in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 20 13

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The column sums masked both the stored sum and the subtracted square in
       lines 0 to 4. With residuals 3 and 4 in lines 0 and 1 of one column and
       0 after, the column sum reads 16, then 0, and wraps to 2,097,143 at
       line 5. The noise is then at least 1,448 where it should be 0. A model
       written from the same sentence agrees with such RTL.
     - high
     - The stored sum is replaced by 0 in line 0 only. The subtracted square
       is masked in lines 0 to 4.
     - ``model/reindeer_model.py`` energy and square-root checks,
       ``test=detector`` (large residuals in lines 0 to 3),
       ``test=workload``
     - covered: bench runs
   * - R2
     - The crossing data could change while the other side took them: an
       APPLY written while a request was open, a fabric reset while the
       pixel domain was still taking the request, or a pixel reset during a
       snapshot. The result was a torn or reset-valued set, or a lost
       ``STEP`` change.
     - high
     - The hold set changes only while its handshake is idle. An APPLY while
       busy waits as a pending command. The hold set and the snapshot
       registers have no asynchronous reset.
     - ``test=registers`` (two APPLYs with different sets in one frame, the
       second in each cycle around the take), ``test=resets`` (``hresetn``
       in each ``pix_clk`` cycle from three before to three after a take,
       ``pix_rst_n`` in each ``hclk`` cycle of a snapshot)
     - covered: bench runs
   * - R3
     - A reset synchronizer in the AHB-Lite slave held it in reset after
       ``hresetn`` rose. A NONSEQ write in the first cycle after the release
       completed with OKAY and was lost.
     - high
     - The slave takes ``hresetn`` directly, because the bus releases it
       synchronously. Its release is timed as an input (recovery and
       removal) against the AHB-Lite budget.
     - ``test=resets`` (write in the first cycle after the release, read in
       the next, then read back)
     - covered: bench runs
   * - R4
     - With ``hwdata`` and ``hrdata`` registered at the pins, a read of
       ``THRESH`` in the transfer after its write returned the old value, and
       ``STATUS`` read right after APPLY showed no open request.
     - high
     - ``hwdata`` is written straight into the selected register, and
       ``hrdata`` is a data-phase multiplexer of the registers.
     - ``test=registers`` (read after write on every writable register, back
       to back and with one and two idle cycles, ``STATUS`` at once after
       APPLY)
     - covered: bench runs
   * - R5
     - The pipeline holds through blanking, so the last centres of line H-3
       (488 to 509) are decided while frame f+1 arrives, and pixels 506 to
       511 of line H-1 update while it does. A set switched at the frame
       start scored them with the new frame's ``THRESH`` and signatures and
       updated them with its ``STEP``.
     - medium
     - The set travels with the first pixel of its frame, and each unit
       switches its own copy when that pixel reaches the stage that uses it.
     - ``test=perframe`` (an APPLY in every vertical blanking that changes
       ``THRESH``, the signatures and ``STEP``, with defects among the last
       20 centres of line H-3)
     - covered: bench runs
   * - R6
     - The plan raised an event only for a non-zero score. In a flat region
       with zero residuals, 0 >= ``THRESH`` x 0 holds, so the required rule
       raises both events there.
     - medium
     - The rule is exactly 16 x \|score\| >= ``THRESH`` x noise.
     - ``test=detector`` (a zero-residual region, and ``THRESH`` 0 against a
       zero signature)
     - covered: bench runs
   * - R7
     - After ``pix_rst_n`` the fabric side's apply lands 7 to 11 pixel clocks
       later, so a frame that started sooner ran on reset values.
     - medium
     - The pixel domain accepts no frame until the post-reset apply has
       landed, and ``STATUS.PIX_WAIT`` shows the wait.
     - ``test=resets`` (its last part: a pixel reset alone with a frame
       start in each of the first 15 cycles after the release)
     - covered: bench runs
   * - R8
     - With CF0, CF1 and CF2 all in R0 and stacked, the pins of CF0 and CF1
       faced the backs of the macros below across 20 um, and their 286 nets
       could leave only at the ends of that gap.
     - medium
     - CF0 (R0) and CF1 (MX) face one shared channel of 140 um. CF2 (R0)
       stands back to back with CF1 and faces the predictor. The column
       stands 60 um in from the west edge, so that the channel's west mouth
       can take the nets of its western half.
     - ``floorplan check`` (pin sides, orientations, halos), ``global route``
       (overflow at the ends of the CF channel)
     - closed: the floorplan check passes (run 003), and the global route of
       the routed layout has no overflow at the CF channel ends (run 004)
   * - R9
     - The pixel input budget of 5.4 ns is 64.8% of 8.333 ns, not 65%.
     - low
     - The budget is 5.417 ns in the limits and in the constraints.
     - sign-off item ``sdc``
     - closed: the whole sign-off passes ``sdc`` in both modes (run 005)
   * - R10
     - The unit estimates summed to 28,400 cells against 31,000, and the seven
       SRAMs have eleven clock pins and eleven enables, which the plan did not
       count.
     - low
     - The unit table sums to 31,000, and the clock plan counts the eleven
       SRAM clock pins.
     - ``trial synthesis cell count``, ``clock tree sink report``
     - closed: 30,638 logic cells at TAPS 8 (run 001). The clock report of
       the routed layout counts 4,577 pix_clk registers, 49 clock gates and
       the eleven SRAM clock pins against the plan's 4,500, 40 and 11, and 941
       hclk registers against 700, the difference being the pending set of S1
       (run 004)
   * - R11
     - Six 8-bit signature coefficients do not fit one 32-bit register.
     - low
     - Classes 0, 1, 2 and 4 are in ``SIGn_A``, classes 5 and 8 in
       ``SIGn_B``.
     - ``test=registers`` (every byte written and read back),
       ``test=detector`` (a score from each class alone)
     - covered: bench runs
   * - S1
     - A deferred APPLY copied the staged registers when the handshake went
       idle. With set A in flight, software wrote ``SIG0_A`` for set B, then
       APPLY (held pending), then ``SIG0_A`` again for set C. The pixel domain
       received set B with the ``SIG0_A`` of set C, and a frame could be scored
       with a set that was never applied.
     - high
     - The staged set is copied into a separate pending set at the APPLY
       write. The hold set is loaded from that copy when the handshake is
       idle.
     - ``test=registers`` (registers written directly after a second APPLY,
       and the frame checked to be scored with set B)
     - covered: bench runs
   * - S2
     - An apply landing a few cycles after a frame's first pixel was accepted
       reached the units that the pixel had not yet passed. The frame was
       then scored and updated with parts of two sets.
     - medium
     - Handled: the frame set is latched from the next set when the frame's
       first pixel is accepted, and every unit switches from the frame set
       only. A later apply waits for the next frame.
     - ``test=applytiming`` (APPLY at many cycle offsets after the frame
       start, with stalls)
     - covered: bench runs
   * - S3
     - A zone reset written in the middle of a frame marked the zones fresh
       at once, so the zones swapped in during the rest of that frame loaded
       the old ``ZONE_INIT``. The new ``ZONE_INIT`` applied with the reset
       was never used.
     - medium
     - The zone reset is aligned to the frame. The request only arms it, and
       all zones turn fresh when the next frame's first pixel is accepted.
     - ``test=zones`` (zone reset written mid-frame with a new
       ``ZONE_INIT``)
     - covered: bench runs
   * - S4
     - A zone read-back could not finish while the sensor sent no pixels,
       and it could return a set older than the one in use.
     - medium
     - Handled: the read uses any cycle without a predictor CF access,
       stalls included. It returns the stored set, which is the result that
       the specification defines and the model gives. Snapshots have their
       own handshake and do not wait for it.
     - ``test=zones`` (read-back after the last frame, with no pixel
       traffic)
     - covered: bench runs
   * - S5
     - A fabric reset during the post-reset apply abandoned it, and no other
       apply followed. The pixel domain then waited for a set and accepted no
       frame until the next pixel reset.
     - high
     - ``cfg_ready`` is a level. The fabric side starts an apply whenever it
       sees ``cfg_ready`` low, the pixel domain alive and the apply handshake
       idle.
     - ``test=resets``
     - covered: bench runs

Closure found two more cases, C1 and C2, by tests written for the clock
ratios and for lines of other lengths.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 20 13

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - With an ``hclk`` period shorter than the ``pix_clk`` period plus
       8.333 ns, a fabric reset during an open zone read let the first zone read after the settle
       window return the withdrawn selection (1 of 60 reads at ``hclk``
       6 ns, 11 of 60 at 2.084 ns, in a scratch testbench).
     - low
     - Specified, not changed: the collision outcomes of a fabric reset hold
       while the ``pix_clk`` period is at most the ``hclk`` period less
       8.333 ns, which the timed periods meet with 6.7 ns to spare
       (specification, Clock ratio). The RTL was frozen, and no test within
       that range fails.
     - ``test=ratios`` (handshakes at both ends of the range); the reset
       sweeps run at the timed periods only
     - open: rule stated in the integration notes
   * - C2
     - Lines that are not 512 pixels were left undefined as a whole, so no
       test could show that the block recovers.
     - low
     - Specified: windows completed before the odd line stay exact, the
       tags, link and counters stay consistent, and results are exact from
       the frame start at which a zone reset acts after a full line.
     - ``test=oddlines`` (a 300-pixel and a 700-pixel line in mid-frame)
     - covered: bench runs

The review also recomputed these parts of the plan and found them sound: the
macro areas and the core of about 1,960 x 1,307 um, the pins per edge against
the free edge length, the SRAM read and setup budgets with the early SRAM
clock, the advance enable to the farthest SRAM, the predictor loop stages, the
port budgets, the crossing bound, scan shift, the static drop, the line
buffer's addresses, the exact five-pixel adaptation distance across zone swaps,
and every field width.

The review of the memory test plan of release 1.1, made with the requirements,
the whole plan and the kit's SRAM datasheets and models, found five faults,
M1 to M5, each with a failing case. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 20 13

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - The plan compared every bit of every read on both ports through the
       existing capture flops. Port B of LB, RL0, RL1 and CS is only written
       in function, so ``B_DOUT`` has no capture flop, and port A captures
       only the bits that the function reads. That left 128 port B bits and
       81 port A bits with nothing to compare them, and a comparator on DOUT
       itself does not fit after a 6.9 ns read.
     - high
     - Port B is tested by its writes, read back on port A. The comparison
       covers the bits that the function reads, in the capture flops, and
       the specification lists what is not tested (Memory test).
     - bench ``test=mbistfaults`` (a port B write that never lands, and a
       bit stuck at 0 and at 1 among the compared bits, each found with its
       memory named in ``MBIST_STATUS``), and ``make mbist-netlist`` on the
       routed netlist
     - closed (runs 020, 022)
   * - M2
     - With ``mbist_start`` held high after done, the pixel reset that must
       follow cleared done, fail and the flags. On release the start
       synchronizer read 1 against a rise detector reset to 0, so a new test
       took the SRAMs and the function never resumed.
     - medium
     - The rise detector's last-value flop resets to 1, so ``mbist_start``
       must be seen low before a test can start. The order of use is read
       the result, lower ``mbist_start``, then reset the pixel domain.
     - bench ``test=mbist``: a pixel reset while ``mbist_start`` is held
       high after done starts no test
     - closed (runs 020, 022)
   * - M3
     - In the kit's Liberty, ``A_DOUT`` and ``B_DOUT`` have arcs only from
       ``A_CLK`` and ``B_CLK``, and ``BIST_EN`` has no check. With the BIST
       clock pins as separate sinks of the clock tree, a BIST read was timed
       from the wrong pin's arrival, and the ``BIST_EN`` paths had no
       endpoint, which no check for unconstrained endpoints finds.
     - medium
     - Each BIST clock pin is on the net of its port's functional clock pin,
       and the paths to ``BIST_EN`` get a one-period ``set_max_delay``, with
       the reason given in the constraints.
     - ``make clock-report``: every ``BIST_EN`` pin a timed endpoint
       (5.41 to 5.86 ns of slack at the slow corner) and the two clock pins
       of each of the eleven ports on one net
     - closed (run 022)
   * - M4
     - With ``MBIST_STATUS`` taken after a synchronized done, ``BUSY`` always
       read 0, a second test showed the previous result as finished, and
       after an ``hresetn`` a copy taken on the rise of done was never taken
       again.
     - low
     - ``busy`` and ``done`` cross as synchronized levels. The flags are
       loaded while the synchronized done is high and cleared while it is
       low.
     - bench ``test=mbist``: ``MBIST_STATUS`` read during a test, across two
       tests and after an ``hresetn``; ``test=mbistfaults`` lowers
       ``mbist_start`` between tests without a pixel reset
     - closed (runs 020, 022)
   * - M5
     - With a column mux of 2, vertical neighbours are words a and a+2, so a
       background inverted on alternate addresses gave them equal values, and
       along a row half of the neighbouring pairs were equal. Bridges between
       them were missed under both backgrounds, and the testbench's flat SRAM
       model could not show it.
     - low
     - The checkerboard is derived from the datasheet's column mux and bit
       arrangement. Where the datasheet is unclear, the specification states
       the arrangement that is taken (Memory test, Data backgrounds).
     - the table of physical neighbours in the specification (Memory test,
       Data backgrounds), and a coupling fault between physical neighbours
       in bench ``test=mbistfaults`` (row and column neighbours)
     - closed (runs 020, 022); the arrangement itself rests on the
       datasheet as read

The review of the speed grade plan of release 1.2, made with the requirements,
the whole plan, the kit's SRAM Liberty and the slow-corner timing of the
release 1.1 layout shifted to 6.667 ns, found three faults, S1 to S3, each
with a failing case. The 150 MHz limits were not eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 20 13

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The plan took a lead of the 2P clock pins of 0.626 ns as enough. A
       2P read takes 6.95 ns with the derate, longer than the period, and
       with that lead every 2P read failed at 150 MHz (CS -0.248, LB -0.238,
       RL0 -0.180, RL1 -0.159 ns on the release 1.1 layout).
     - high
     - The clock tree step finds the 2P macros by their ``B_CLK`` pin and
       leads their clock pins by 1.0 to 1.05 ns on their own clock nets,
       measured from the earlier of the register mean and the macro's
       earliest capture flop, and stops below 0.90 ns. The CF clocks keep
       about 0.6 ns.
     - ``make clock-report`` (each 2P clock pin's lead, at least 0.90 ns)
       and the 150 MHz sign-off's slack on every ``rd_data`` capture
     - closed (runs 024, 025): leads 0.942 to 1.115 ns, reads +0.115 to
       +0.198 ns
   * - S2
     - The plan moved the CF address a stage earlier, where the path already
       passed. The failing path was ``A_DOUT`` through the tap select into
       ``u_predictor.zone_rd_data`` (CF1 -0.097 ns), and an earlier CF clock
       is blocked by CF2 ``A_MEN``.
     - medium
     - The coefficient set is captured in ``readback_bits`` at the macro
       outputs and the tap is selected a cycle later. The acknowledge comes
       one ``pix_clk`` cycle later, inside ``ZONE_READ_BUSY``, and the
       interface states it.
     - bench ``test=zones`` (zone reads, also across a write-back) at both
       periods, and the 150 MHz slack on the read-back
     - closed (runs 024, 025): +0.421 ns into ``readback_bits``
   * - S3
     - Four failing classes had no fix: the swap-in select from
       ``u_line_buffer.w_col`` into the active bank (-0.412 ns) and
       ``u_pixel_input.frame_count`` from ``port_sof`` (-0.177 ns) were not
       listed, and the detector's compare (-0.182 ns) and the event counter
       (-0.032 ns) had none. The detector cannot take a stage at a latency of
       21.
     - medium
     - The swap and the fresh flag of the zone that swaps in are registered
       from the L2 pixel's tags. The detector's last delay stage holds the
       score magnitudes, so its compare stage holds only THRESH times the
       noise level and the compare. The upper halves of both counters step on
       a registered carry.
     - the bench at both periods, ``make unit-counters`` (both counters
       across two carries of their lower halves), and the 150 MHz slack by
       class
     - closed (runs 024, 025): no path from ``w_col`` into the active bank,
       detector +0.697 ns, counters +1.778 ns or more

The review of the metal ECO plan of release 1.3, made with the requirements,
the whole plan, the released RTL of the event queue, the configuration
synchronizer and the register block, the netlist view, the spare placement
and metal ECO scripts and the sign-off configurations, found five faults, E1
to E5, each with a failing case. The base and release-layout targets that
cover them are those of release 1.3, at its commit a1602ea.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 20 13

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The plan did not say which layout and which design each
       configuration judges. A configuration that judged the rebuilt 1.2
       layout while design.json named the patched RTL would fail rtl on
       ``drop_count`` and ``hrdata[1:0]``, equiv against the patched
       synthesis, and gatesim on the testbench's ID check.
     - high
     - Both grade configurations judge the ECO layout in build/eco, with
       design.json naming the patched RTL, ``files.synth`` its synthesis
       netlist and a ``[frozen]`` section whose start is the rebuilt 1.2
       DEF. No configuration judges the base.
     - the whole sign-off of the ECO layout under both grades, with
       ``frozen``, ``equiv`` and ``rtl``
     - closed (run 029)
   * - E2
     - Changed RTL in place would let ``make`` place and route a new layout
       from the patched netlist, whose sums cannot equal release 1.2's, and
       a testbench locked with the new ID would fail release 1.2's own
       sign-off.
     - high
     - ``make base`` builds the base from the sources and flow of commit
       ca0186d in a worktree of the build, never from rtl/. The testbench
       leaves the lock for this release, and its SRAM models and vectors
       stay locked.
     - ``make base-check`` (GDS and SPEF sums against views/SHA256SUMS at
       22f5179), and ``make base-fault`` (a base with one changed script
       fails)
     - closed (run 028)
   * - E3
     - One views/ folder was to hold both the 1.2 sums that prove the base
       and the 1.3 views, so a check of the base against views/ would fail
       and the 1.2 sums would be overwritten.
     - medium
     - views/ holds release 1.3. The base check reads views/SHA256SUMS from
       commit 22f5179 in the history.
     - ``make base-check`` and ``make base-fault``
     - closed (run 028)
   * - E4
     - ``recent_drops[0]``, ``recent_drops[1]`` and ``sel_id`` each also
       drive the SCD pin of the next flop in a scan chain. Moving every load
       of those nets would gate the chains by ``drop_count[31]`` in shift,
       while equiv and rtl, which hold ``scan_en`` at 0, and frozen still
       pass.
     - high
     - The change file names each functional load pin, and the script
       refuses a scan flop's SCD or SCE pin.
     - the scan shift simulation of the ECO netlist, and
       ``make eco-metal-refusals`` (an SCD pin and an unreadable line
       refused before any edit)
     - closed (runs 028, 029)
   * - E5
     - Diode insertion and the resizing ECO stage change base layers, which
       the frozen check fails.
     - medium
     - The metal ECO script refuses every sizing, buffering, placement and
       repair command, diode insertion included, and stops on any router
       marker or antenna violation. A timing or antenna fix after the patch
       can only reroute or use spare inverters. None was needed.
     - the frozen check with ``base_layers``, and the layer comparison of
       the 1.2 and 1.3 GDS (``make mask-diff``), which lists only metal and
       via layers
     - closed (runs 028, 029)

The review of the fill plan of release 1.4, made by reading the requirements,
the plan, the fill trial and the release 1.3 runs, the fill and density
sections of the integration notes, the sign-off configurations and limits,
the sign-off's rules for decks, timing and closing, and the kit's density
deck, rule values and fill generator, found five faults, F1 to F5, each with
a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 20 13

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The sign-off's density check applies TM2.c (at least 25% TopMetal2)
       to the block, which leaves TopMetal2 to the chip, so the check could
       never pass.
     - high
     - The limits keep the density check off and are unchanged. The project
       runs the kit's density deck on the block's GDS and reports every
       layer and window, with TopMetal2 listed as the chip's.
     - ``make density`` (every layer the block owns within its rule, and the
       same report failing on the unfilled layout), in ``make signoff``
     - closed (runs 032, 035)
   * - F2
     - Fill drawn after the post-route ECO stage leaves no stage to repair
       what it costs at 150 MHz, where the routed layout had +0.135 ns
       (run 028).
     - high
     - The fill stage follows detailed routing, and three repair rounds
       extract and repair the filled layout, each taking the fill off what
       it changes and drawing it again, with a clock report after each
       round.
     - the sign-off's 150 MHz setup slack with the fill in, and the clock
       report of each round
     - closed (runs 033, 035)
   * - F3
     - The kit's Activ and GatPoly generator keeps out only by layer
       spacing, so it draws inside cell and SRAM outlines, where the
       sign-off allows no device layer; clipped, the Activ fill could fall
       under 35%.
     - high
     - The Activ fill is the project's own (scripts/fill_activ.py), with
       every instance outline as its keep-out. GatPoly, at 21.7%, gets no
       fill.
     - the density report for Activ, and the kit's Activ:filler rules of
       the main and extra decks (``make activ-fill-drc``)
     - closed (run 032)
   * - F4
     - One no-fill marker over the whole 1,959 x 1,315 um outline fails
       GFil.i (a GatPoly no-fill shape over 400 um), and the generator's
       all-layer keep-outs would also stop TopMetal2 fill.
     - medium
     - No-fill markers on Activ, GatPoly, Metal1 to Metal5 and TopMetal1,
       never TopMetal2, in 5 x 4 tiles of at most 391.475 x 328.485 um with
       0.5 um gaps (scripts/fill_markers.py).
     - ``make fill-frame`` (the kit's generator and main deck on a test
       frame, with and without the markers) and ``make fill-markers-drc``
       (the whole deck on the markers)
     - closed (run 034)
   * - F5
     - If the sign-off's extraction ignores fill in the database, SIGNOFF
       PASS comes from timing without it.
     - high
     - Measured first: the database's fill objects are not seen, special
       wiring of a pinless ground net is. The fill is carried in that form
       (``SHAPE DRCFILL``), so both grades are timed with it.
     - ``make fill-extraction`` (each form and each layer), and the
       sign-off's own extraction with and without the fill
     - closed (runs 031, 035)

The review of the power plan of release 1.5, made by reading the plan, release
1.4's per-instance power report and its clock tree, found five faults, P1 to
P5, each with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 20 13

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - A leaner tree shortens the register mean's insertion delay, and the
       2P lead at CS and RL0 (0.987 and 0.988 ns) falls under 0.90 ns,
       because CS is fed from the clock port's own net.
     - medium
     - Leaves are filled and sized below the branch points, gates stand
       beside their registers, and delay cells between the ``pix_clk`` port
       and the root keep the register mean at or above release 1.4's. The
       tree step and the clock report fail below it.
     - the clock report of each repair round and of the final layout
       (register mean against 1.940 ns, each 2P lead), and the failing
       copies of run 038
     - closed: mean 2.161 ns, leads 1.080 to 1.349 ns (runs 038, 040, 041)
   * - P2
     - Sizing recovery judged on the unfilled layout gives its savings back
       to the fill, whose repairs then upsize the same paths.
     - medium
     - Recovery runs before the fill with the rounds' target plus the
       fill's measured cost (0.19 ns, after 0.12 ns was measured on the
       gated layout), and lists what it resized, as each round does.
     - the resized lists of recovery and each round, and the power of the
       filled layout by the sign-off
     - closed: recovery resized no cell on the final layout, and the rounds
       none; its saving is nil (runs 038, 040)
   * - P3
     - An enable registered for timing moves a load one cycle late, and the
       apply path loses a set (the pending set after ``apply_start``, or the
       reset set taken into the frame set).
     - medium
     - Every gate opens on exactly the load condition of its cycle. The
       enables from ``cmd_apply``, ``apply_take``, ``frame_start`` and
       ``snapshot_take`` stay combinational and are timed as gate enables.
     - the testbench's register and reset runs, and the planted fault
       ``pending_set_enable_late``
     - closed (runs 040, 041)
   * - P4
     - Most of the flop saving rests on the sign-off's reading of the
       Liberty, which charges the unconditioned clock pin table at every
       edge.
     - medium
     - Every before and after figure is given in the sign-off's reading
       and, beside it, in the router's reading of the same layout, activity
       and parasitics (``make power-router``).
     - run 037 (release 1.4) and run 040 (release 1.5), both grades
     - closed: saving 11.24 and 13.40 mW in the sign-off's reading, 7.93
       and 9.51 mW in the router's (run 040)
   * - P5
     - Power figures in the plan that no run gives.
     - low
     - Release 1.4 was measured again at both grades by group, unit, bank,
       clock class and tree level, with the load rate of each bank.
     - ``make power-split``, ``make load-rates``
     - closed (run 037)

The review of the single-port line memory plan of release 2.0, made by reading
the requirements, the plan, this specification, the interface, the RTL of the
line memories, the column sums, the memory test and the SRAM wrappers, the
testbench's file list and cases, and the kit's Liberty, LEF and behavioral
model of the 1P 256x64 macro, found two faults. Nothing was run in the review.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 20 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - The testbench's file list has fault models only of the 2P 512x32 and
       the 1P 64x64 macro, so the design does not elaborate with the 1P
       256x64 macro, and the memory test runs plant ``lb:port_b`` and
       ``cs:port_b``, which a single port cannot have. No case has a line
       that ends on an even column, which leaves a word unwritten and puts
       word w+1 in the capture flops at the next line's start.
     - medium
     - The testbench, the 1P 64x64 model and the cases stay as they are. A
       fault model of the 1P 256x64 macro joins the file list, and the fault
       requests use single-port kinds. A block-level test sends a line of
       301 pixels inside a frame, and a unit test drives each memory's
       schedule through gaps, lines of 511 to 513 pixels, a pixel reset and
       a memory test start in each slot parity.
     - the memory test runs of the testbench, the block-level and schedule
       tests with their planted faults
     - closed: the fault model's six kinds each fail the memory test, and the
       block and schedule benches pass and fail on their planted faults
       (run 043)
   * - D2
     - With CS kept in the north-east corner, the north edge between the CF
       column's halo and CS's shrinks to 141 um, against about 370 um for
       the 84 AHB pins, ``ahb_regs``, ``config_sync`` and the CF channel's
       east mouth.
     - low
     - CS leaves the north edge and joins RL0 and RL1 on the east edge,
       below the north-east corner and beside the noise estimator and the
       event pins.
     - the floorplan runs, with a trial global route of the CF channel's
       east mouth
     - closed: the north edge east of the CF column is free for 938 um, and
       the trial global route found no overflow there (run 044)

The review of the 160 MHz grade plan of release 2.1 found three faults, G1 to
G3, each with a failing case. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 20 13

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The loop region was to be judged against the clock report's 0.40 ns
       floor, while the SRAM lead is sized for the hold of the SRAM inputs,
       which need 0.85 to 1.38 ns at the slow corner.
       ``u_noise_estimator.u_cs.u_macro/A_BIST_BM[31]`` was already the worst
       hold endpoint before repair in run 046 (+0.032 ns). An earlier region
       (run 024) cost CS at least 0.117 ns of lead. The same loss takes the
       release 2.0 leads of 0.676 to 0.736 ns to 0.56 to 0.62 ns, which pass
       the floor, and the SRAM-input hold at the slow corner to about -0.04
       to +0.02 ns.
     - medium
     - A region is judged against the tree step's aim of 0.69 ns: every SRAM
       lead at least 0.64 ns, the register mean not below release 2.0's, the
       SRAM-input hold buffers counted against release 2.0's, and no CF clock
       earlier (specification, Closure at 160 MHz).
     - the clock report and the hold buffer count of each region trial,
       against release 2.0
     - closed: closure at 160 MHz (run 049). The region took the register
       mean to 2.433 ns and added 179 hold buffers on SRAM inputs (80 in
       release 2.0), so it was dropped
   * - G2
     - The build knew one extra grade, so adding 160 MHz would have dropped
       150 MHz from ``make signoff`` and from CI.
     - low
     - The grades are a list, and ``make signoff`` runs all three
       configurations.
     - the three verdicts of the release sign-off, and CI's design and bench
       checks of both grade files (``check-150``, ``check-160``)
     - closed: the whole sign-off (run 050) and the release sign-off (run
       051) judged all three configurations, and CI ran ``check-150`` and
       ``check-160``
   * - G3
     - A 160 MHz power goal of 91.0 mW let the closure add power that fails
       the 120 MHz goal on the same layout. A closure that adds 3.8 mW at
       160 MHz passes 91.0 mW but reads 68.2 mW at 120 MHz.
     - low
     - The goal is 90.6 mW, the 120 MHz goal scaled to 160 MHz and rounded
       down, and the closure's allowance is stated from the 120 MHz goal
       (specification, Power goals).
     - ``make sram-power-check`` and the sign-off's power at all three
       grades, before and after each fix
     - closed: closure and whole sign-off (runs 049, 050). The closure added
       0.29 mW counted at 120 MHz (65.62 mW), 87.24 mW at 160 MHz

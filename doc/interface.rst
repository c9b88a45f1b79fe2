======================
Reindeer-DET interface
======================

Reindeer-DET takes pixels on its west edge and sends events on its east edge,
both on ``pix_clk``. The configuration and the counters are reached through an
AHB-Lite slave on ``hclk`` at the north edge, and the scan and memory test
ports are on the south edge. The function behind these ports is specified in
*Reindeer-DET specification*.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 16 52

   * - Port
     - Dir.
     - Width
     - Clock
     - Meaning
   * - ``pix_clk``
     - in
     - 1
     -
     - pixel clock, 8.333 ns (6.667 ns in the 150 MHz grade, 6.25 ns in the
       160 MHz grade)
   * - ``pix_rst_n``
     - in
     - 1
     - asynchronous
     - pixel-domain reset, active low
   * - ``pix_valid``
     - in
     - 1
     - ``pix_clk``
     - a pixel is offered in this cycle
   * - ``pix_sol``
     - in
     - 1
     - ``pix_clk``
     - first pixel of a line, only with ``pix_valid``
   * - ``pix_sof``
     - in
     - 1
     - ``pix_clk``
     - first pixel of a frame, only with ``pix_valid``
   * - ``pix_data``
     - in
     - 12
     - ``pix_clk``
     - unsigned pixel value
   * - ``evt_valid``
     - out
     - 1
     - ``pix_clk``
     - an event is presented, registered
   * - ``evt_ready``
     - in
     - 1
     - ``pix_clk``
     - the packer takes the event
   * - ``evt_data``
     - out
     - 64
     - ``pix_clk``
     - event word, registered
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 20 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, released synchronously
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - write transfer
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - the previous transfer on the bus completes
   * - ``haddr``
     - in
     - 8
     - ``hclk``
     - byte address in the 256-byte window
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - transfer size
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - always 1
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - always 0 (OKAY)
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``pix_clk`` (0 to 6), ``hclk`` (7)
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``pix_clk`` (0 to 6), ``hclk`` (7)
     - scan chain outputs, low until the chains are stitched
   * - ``mbist_start``
     - in
     - 1
     - asynchronous
     - a rise starts a memory test, synchronized inside
   * - ``mbist_done``
     - out
     - 1
     - ``pix_clk``
     - the memory test has finished, registered
   * - ``mbist_fail``
     - out
     - 1
     - ``pix_clk``
     - a memory failed, valid while ``mbist_done`` is high, registered

The two clocks are asynchronous. ``pix_clk`` may run at any period from
the grade's period (8.333, 6.667 or 6.25 ns) and ``hclk`` at any period from
20 ns, faster or slower than each other. Either clock may change its period
from one cycle to the next, pauses included, as long as every period keeps
these bounds. ``pix_rst_n`` must be low for at
least three ``hclk`` periods. The outcomes of ``hresetn`` during an open
handshake under `Collisions`_ hold while the ``pix_clk`` period is at most the
``hclk`` period less the grade's crossing bound, 8.333, 6.667 or 6.25 ns
(specification, Clock ratio).

``mbist_start`` is taken through a two-flop synchronizer on ``pix_clk``, so
each of its levels must last at least three ``pix_clk`` periods to be seen.
``mbist_done`` and ``mbist_fail`` come from flops on ``pix_clk`` and have the
output budget of the event link (specification, Timing budgets).

Pixel input
===========

The pixel ports are sampled at every rising edge of ``pix_clk``. There is no
back-pressure. Once the block has accepted a frame start, every valid pixel is
accepted, one per cycle, for as long as the pixel clock runs.

No pixel is accepted while ``pix_rst_n`` is low. After the release, pixels are
dropped until a configuration has landed in the pixel domain and a pixel with
``pix_sof`` arrives. The bound on the landing and the minimum length of each
reset are derived in the specification (Resets). A frame that starts earlier is
dropped whole (it raises no event and is not counted). The first frame
accepted after a pixel reset is frame 0. From the start of a memory test until
the next pixel reset no pixel is accepted (`Memory test`_).

Every line must have 512 pixels. A short line (``pix_sol`` before column 511)
or a long line (more than 512 pixels before the next ``pix_sol``) never locks
the block up. The tags count on, and every event still carries the tags of its
window and is either transferred or counted as a drop. The events of windows
completed before the first pixel of such a line are exact. Later scores, noise
levels and coefficients are undefined until the next pixel reset, or until the
frame start at which a zone reset acts if the line before that frame start had
512 pixels (specification, Lines of other lengths).

Event link
==========

An event is transferred at a rising edge of ``pix_clk`` at which ``evt_valid``
and ``evt_ready`` are both high. ``evt_valid`` and ``evt_data`` come from
registers. Once ``evt_valid`` is high it stays high, and ``evt_data`` stays
unchanged, until the transfer. ``evt_ready`` may be changed in any cycle and
has no effect while ``evt_valid`` is low. At most one event is transferred per
cycle. With more than one event queued, the next event is presented in the
cycle after each transfer, so the link can transfer one event in every cycle.

``evt_data`` carries the event word, and events leave in the order, given in
the specification (Detector and events). The queue and its drops are specified
there as well (Event queue), and their outcomes are listed under
`Collisions`_. No event is lost or reordered except by a counted drop.

``evt_valid`` is low while ``pix_rst_n`` is low, and a pixel reset discards the
queued events. A fabric reset has no effect on the link.

AHB-Lite slave
==============

A transfer is taken in its address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers, and every
cycle with ``hsel`` or ``hready`` low, are ignored. Every transfer completes
with zero wait states (``hreadyout`` always 1) and the OKAY response (``hresp``
always 0), including transfers to unused addresses.

A write takes the byte lanes selected by ``hsize`` and ``haddr[1:0]``. Only the
written lanes of a register change. A write-1 bit acts when its lane is written
with 1.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``hsize``
     - Lanes written
   * - 0 (byte)
     - lane ``haddr[1:0]``
   * - 1 (halfword)
     - lanes 0 and 1 when ``haddr[1]`` is 0, lanes 2 and 3 when it is 1
   * - 2 (word) and larger
     - all four lanes

``hwdata`` is written into the register that the registered address phase
selects, at the end of the data phase. A read returns the whole 32-bit word,
whatever ``hsize`` is. ``hrdata`` is driven in the data phase from the
registered address, so a read in the transfer right after a write to the same
register returns the new value (finding R4). The commands (APPLY, SNAPSHOT,
ZONE_READ and ``ZONE_CTRL.RESET``) act at the end of the data phase of their
own write, so ``STATUS`` read in the next transfer shows them.

No transfer is accepted while ``hresetn`` is low. The first transfer whose
address phase follows the release edge is accepted (finding R3). For three
``hclk`` cycles after the release no handshake starts or is abandoned. Commands
written in those cycles wait and are carried out once the cycles have
passed.

Registers
=========

Offsets are byte offsets in the 256-byte window. Every register is 32 bits
wide. Unused bits and unused addresses read 0, and writes to them are ignored.
The staged set (``DETECT_EN``, ``STEP``, ``THRESH``, ``SIG0_A`` to ``SIG1_B``
and ``ZONE_INIT0`` to ``ZONE_INIT9``) only changes the configuration that a
later APPLY sends.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 9 18 39

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - 32
     - RO
     - ``{16'h5244, 8'(TAPS), 8'h02}``
     - identity, 0x52440802 for TAPS = 8; bits 7:0 give the revision
   * - 0x04
     - ``CTRL``
     - 4
     - RW, W1
     - 0
     - detect enable and commands
   * - 0x08
     - ``STATUS``
     - 7
     - RO
     - see below
     - handshakes and pixel-domain state
   * - 0x0C
     - ``ZONE_CTRL``
     - 1
     - W1
     - 0
     - bit 0 ``RESET``: mark all zones fresh at the next frame start
   * - 0x10
     - ``STEP``
     - 4
     - RW
     - 8
     - update shift
   * - 0x14
     - ``THRESH``
     - 8
     - RW
     - 0x40
     - detection threshold, unsigned 4.4
   * - 0x18
     - ``SIG0_A``
     - 32
     - RW
     - 0
     - signature 0, classes 0, 1, 2, 4 in bytes 0 to 3
   * - 0x1C
     - ``SIG0_B``
     - 16
     - RW
     - 0
     - signature 0, classes 5, 8 in bytes 0 and 1
   * - 0x20
     - ``SIG1_A``
     - 32
     - RW
     - 0
     - signature 1, as ``SIG0_A``
   * - 0x24
     - ``SIG1_B``
     - 16
     - RW
     - 0
     - signature 1, as ``SIG0_B``
   * - 0x28
     - ``ZONE_SEL``
     - 12
     - RW
     - 0
     - bits 4:0 zone, bits 11:8 tap, for the next zone read
   * - 0x2C
     - ``ZONE_DATA``
     - 32
     - RO
     - 0
     - coefficient of the last zone read, sign-extended from 18 bits, 0 for a
       tap of ``TAPS`` or more
   * - 0x30
     - ``EVENT_COUNT``
     - 32
     - RO
     - 0
     - last snapshot of the events transferred since the pixel reset
   * - 0x34
     - ``DROP_COUNT``
     - 32
     - RO
     - 0
     - last snapshot of the events dropped since the pixel reset, held at
       0x80000000 or 0x80000001 once bit 31 is set
   * - 0x38
     - ``FRAME_COUNT``
     - 32
     - RO
     - 0
     - last snapshot of the frames accepted since the pixel reset
   * - 0x3C
     - ``MBIST_STATUS``
     - 11
     - RO
     - 0
     - state and result of the memory test
   * - 0x40 + 4k
     - ``ZONE_INITk``
     - 18
     - RW
     - 0x00010000 for k = 0, else 0
     - initial coefficient of tap k, signed Q2.16, k = 0 to 9

Each signature byte is a signed 8-bit coefficient. ``ZONE_INITk`` stores bits
17:0 and reads them sign-extended to 32 bits. For k of ``TAPS`` or more it
reads 0 and ignores writes. ``EVENT_COUNT`` and ``FRAME_COUNT`` are 32 bits
and wrap. The live drop count adds no drop while its bit 31 is set, so it stops
at 0x80000000 after a single drop or at 0x80000001 after a double drop, and
never wraps. A ``DROP_COUNT`` with bit 31 set means at least 2^31 drops.

The revision in ``ID[7:0]`` is 0x01 for releases 1.0 to 1.2 and 0x02 from
release 1.3 on, whose drop count stops as above. In releases 1.0 to 1.2 the
drop count wraps. Release 2.0 reads 0x02 as well, because nothing that
software sees has changed apart from the length and power of the memory test.
Release 2.1 and the block after it read 0x02 too. The block after release 2.1
scores frames of more than 4,096 lines and aborts a memory test on a short
low of ``mbist_start`` as specified, where release 2.1 does not, and software
cannot tell the two apart by ``ID``.

.. list-table:: ``CTRL``
   :header-rows: 1
   :widths: 10 22 12 56

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - ``DETECT_EN``
     - RW
     - staged detect enable
   * - 1
     - ``APPLY``
     - W1, reads 0
     - send the staged set to the pixel domain
   * - 2
     - ``SNAPSHOT``
     - W1, reads 0
     - copy the event, drop and frame counts
   * - 3
     - ``ZONE_READ``
     - W1, reads 0
     - read the coefficient that ``ZONE_SEL`` selects

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Set while
   * - 0
     - ``APPLY_BUSY``
     - the apply handshake is open
   * - 1
     - ``APPLY_PENDING``
     - an APPLY waits for the handshake
   * - 2
     - ``SNAPSHOT_BUSY``
     - a snapshot is pending or its handshake is open
   * - 3
     - ``ZONE_READ_BUSY``
     - a zone read is pending or its handshake is open
   * - 4
     - ``ZONE_RESET_BUSY``
     - a zone reset is pending or its handshake is open
   * - 5
     - ``PIX_WAIT``
     - the pixel domain is in reset or waits for its post-reset apply
   * - 6
     - ``MBIST_HOLD``
     - a memory test has started since the last pixel reset, so no pixel is
       accepted until the next one

A handshake is open from the rise of its request until its acknowledge, seen
through a synchronizer, has fallen again. The status bits are formed on the
fabric side from the synchronized levels. After ``hresetn`` the synchronizers
read 0 until they refill, so ``PIX_WAIT`` can read 1 for about the first two
``hclk`` cycles after the release even though the pixel domain runs.
``MBIST_HOLD`` is the same synchronized level as ``MBIST_STATUS.HELD``.

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Set while
   * - 0
     - ``BUSY``
     - a memory test runs, from its start until the exit guard after its end
       or abort has passed
   * - 1
     - ``DONE``
     - the last test has finished and ``mbist_start`` is still high (as
       ``mbist_done``)
   * - 2
     - ``FAIL``
     - one of bits 10 to 4 is set
   * - 3
     - ``HELD``
     - a memory test has started since the last pixel reset
   * - 4
     - ``LB``
     - LB failed the last test
   * - 5
     - ``CF0``
     - CF0 failed the last test
   * - 6
     - ``CF1``
     - CF1 failed the last test
   * - 7
     - ``CF2``
     - CF2 failed the last test (always 0 for ``TAPS`` below 8)
   * - 8
     - ``RL0``
     - RL0 failed the last test
   * - 9
     - ``RL1``
     - RL1 failed the last test
   * - 10
     - ``CS``
     - CS failed the last test

``BUSY`` and ``HELD`` follow levels of the pixel domain through
synchronizers, two or three ``hclk`` cycles late. Bits 10 to 4 are loaded
while the synchronized done level is 1 and read 0 otherwise, and ``DONE`` is
registered together with them, one ``hclk`` cycle after the synchronized level.
A read that shows ``DONE`` therefore shows the result of the same test, which
agrees with ``mbist_fail``. ``BUSY`` and ``DONE`` both read 1 for a few
cycles at the end of a test, while the exit guard runs.

Commands
========

APPLY copies the staged set into a pending set at the write. A ``DETECT_EN``
written in the same ``CTRL`` write is included. When the apply handshake is
idle, the pending set moves to the hold set and is sent, and the pixel domain
loads it as its next set. The first frame whose first pixel is accepted after
the set has landed uses it, and a frame whose first pixel was accepted earlier
keeps its own set to its end. A set that lands in the same cycle as a frame
start applies from the following frame. The set has landed when
``APPLY_BUSY``, ``APPLY_PENDING`` and ``PIX_WAIT`` all read 0 after the APPLY
write.

SNAPSHOT copies the live event, drop and frame counts of the pixel domain, all
at one ``pix_clk`` edge, into ``EVENT_COUNT``, ``DROP_COUNT`` and
``FRAME_COUNT``. The event and drop counts change one cycle after the transfer
or drop that they count. A transfer or drop at the snapshot edge or at the edge
before it, and a frame start at the snapshot edge, are therefore counted in the
next snapshot. The registers hold the new counts when ``SNAPSHOT_BUSY`` reads 0.

ZONE_READ reads one coefficient of one zone into ``ZONE_DATA``. It takes the
zone and tap from ``ZONE_SEL`` as it stands when the read's handshake starts,
not at the ZONE_READ write. It returns the set as stored in CF, which is the
zone's last write-back. A zone that is being used, or that a zone reset has
made fresh and that has not been swapped in since, therefore reads its last
stored coefficients. After a pixel reset, a zone that has not been written back
since reads an undefined value. The read
uses a cycle in which the predictor does not access CF, so it also completes
while no pixels arrive. The word read is registered at the CF outputs and the
tap is selected in the next ``pix_clk`` cycle, so the coefficient is ready two
``pix_clk`` cycles after the CF read. ``ZONE_DATA`` holds the result when
``ZONE_READ_BUSY`` reads 0.

``ZONE_CTRL.RESET`` arms a zone reset in the pixel domain, which marks all 32
zones fresh when the first pixel of the next frame is accepted, as the
specification describes (Zones). The reset is armed when ``ZONE_RESET_BUSY``
reads 0 after the write. A zone reset written during a frame never acts inside
that frame.

SNAPSHOT, ZONE_READ and ``ZONE_CTRL.RESET`` written while the fabric side sees
the pixel domain in reset are dropped, and their ``STATUS`` bits read 0. The
pixel reset restarts the counts and marks the zones fresh anyway. An APPLY
written then is kept and sent after the reset as the post-reset apply.

Collisions
==========

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - APPLY while the apply handshake is busy
     - ``APPLY_PENDING`` is set and the pending set is copied at this write.
       The set is sent as soon as the handshake is idle. The open apply
       completes unchanged.
   * - another APPLY while one is pending
     - The pending set is replaced by a copy taken at the new write. Only the
       latest pending set is sent.
   * - register write right after a second APPLY
     - The write changes only the staged set. The pending set copied at the
       APPLY write is sent unchanged (case S1 of the design review).
   * - ``DETECT_EN`` and ``APPLY`` in one ``CTRL`` write
     - The set sent carries the newly written ``DETECT_EN``.
   * - STATUS read in the transfer right after an APPLY write
     - ``APPLY_PENDING`` reads 1.
   * - write, then read of the same register in the next transfer
     - The read returns the new value.
   * - read, then write of the same register in the next transfer
     - The read returns the old value.
   * - two writes of one register in consecutive transfers
     - Both take effect in order, lane by lane.
   * - snapshot during a zone swap or a zone reset
     - No interaction. The counts are taken at one edge.
   * - snapshot open when ``pix_rst_n`` is asserted
     - Either it completes with the counts taken before the reset, or it is
       abandoned and the count registers keep their previous values.
       ``SNAPSHOT_BUSY`` clears in both cases. The registers are never torn.
   * - zone read during a swap that writes back the same zone
     - The order is free. ``ZONE_DATA`` holds either the old or the new
       coefficient of that tap, never a mix of bits.
   * - zone read during a zone reset
     - The read returns the stored coefficient. A zone reset does not change
       CF.
   * - zone read open when ``pix_rst_n`` is asserted
     - Either it completes with a coefficient read before the reset, or it is
       abandoned and ``ZONE_DATA`` keeps its previous value.
   * - ``ZONE_SEL`` written while a zone read is open
     - The open read uses the zone and tap copied when its handshake started.
       With the handshake idle and the pixel domain alive, the read starts at
       the ``hclk`` edge after its ``ZONE_READ`` write, so a ``ZONE_SEL`` write
       in the next transfer does not change it. A read that waits (for a busy
       handshake, or in the first three cycles after ``hresetn``) takes
       ``ZONE_SEL`` as it stands when it starts.
   * - SNAPSHOT, ZONE_READ or zone reset while the same command is busy
     - The command waits and is carried out once more after the open one.
       Several writes while it waits give one more command.
   * - APPLY, SNAPSHOT, zone read or zone reset while the pixel domain is in
       reset
     - APPLY waits and becomes the post-reset apply. A SNAPSHOT, zone read or
       zone reset is dropped, and its ``STATUS`` bit reads 0.
   * - ``hresetn`` while a snapshot or zone read is open
     - The command is abandoned. ``EVENT_COUNT``, ``DROP_COUNT``,
       ``FRAME_COUNT`` and ``ZONE_DATA`` take their reset value 0 and keep it
       until the next completed command.
   * - ``hresetn`` while an apply is open
     - The pixel domain has either loaded the whole set or none of it. It keeps
       running on its sets.
   * - ``hresetn`` while the post-reset apply is open
     - If the pixel domain has not loaded it, the fabric side starts another
       apply after the three settle cycles, with the register reset values or
       the pending set of an APPLY written since (case S5 of the design
       review).
   * - apply landing after the first pixel of a frame was accepted
     - The frame keeps the set that was latched at its first pixel. The new
       set applies from the next frame (case S2 of the design review).
   * - zone reset request reaching the pixel domain in the cycle in which a
       frame's first pixel is accepted
     - The zone reset acts at the following frame start.
   * - start of frame while the post-reset apply is outstanding
     - The frame is not accepted. Every pixel is dropped until a ``pix_sof``
       arrives after the apply has landed. The dropped frame raises no event,
       is not counted, and takes no frame number.
   * - two events in one cycle into a full queue
     - Both are dropped and the drop count rises by 2, even if a transfer
       takes place in the same cycle.
   * - two events in one cycle with one free entry
     - The signature 0 event is written, the signature 1 event is dropped, and
       the drop count rises by 1.
   * - transfer and write in the same cycle into a full queue
     - The write is dropped. The entry freed by the transfer is available from
       the next cycle.

Memory test
===========

The memory test checks the seven SRAMs through their BIST pins and runs in the
functional mode. It runs March C+ over a solid and a checkerboard background,
each followed by a bit-mask element, on all seven memories at once
(specification, Memory test). A test takes 9,313 ``pix_clk`` cycles from the
rise of ``mbist_start`` at the pin to the rise of ``mbist_done``, at every
grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz (8.333 ns)
     - 150 MHz (6.667 ns)
     - 160 MHz (6.25 ns)
   * - Length of a test
     - 77.61 us
     - 62.09 us
     - 58.21 us
   * - Time-out, 10,500 cycles
     - 87.50 us
     - 70.00 us
     - 65.63 us
   * - Power during a test, typical corner
     - 32.94 mW
     - 41.08 mW
     - 43.80 mW

Software should take the block as failed when ``mbist_done`` has not risen
10,500 ``pix_clk`` cycles after the rise of ``mbist_start``, the bound that
the testbench applies. The times grow with a slower ``pix_clk``. In release 1.5
a test took 28,843 cycles at 17.65 and 21.98 mW, so a time-out set for it is
long enough for release 2.0 but waits three times longer than needed.

The chip uses the test in this order:

#. With ``scan_en`` and ``test_mode`` low, raise ``mbist_start``. If
   ``mbist_start`` is already high, for example after a pixel reset, lower it
   first, because only a rise starts a test. After a pixel reset,
   ``mbist_start`` must be low for the first four ``pix_clk`` cycles after the
   release of ``pix_rst_n`` before a rise can start a test.
#. Keep ``mbist_start`` high and wait for ``mbist_done``.
#. Read ``mbist_fail``, and ``MBIST_STATUS`` for the memories that failed.
#. Lower ``mbist_start``. ``mbist_done`` and ``mbist_fail`` then clear.
#. Assert ``pix_rst_n``. The block then starts as after any pixel reset
   (`Pixel input`_).

The SRAM contents are undefined after a test, so only that pixel reset leads
back to the pixel function. From the start of the test until the reset no
pixel is accepted, and ``STATUS.MBIST_HOLD`` and ``MBIST_STATUS.HELD`` read 1.
Events that were queued before the start are still offered on the event link.

Lowering ``mbist_start`` before ``mbist_done`` rises aborts the test.
``mbist_done`` does not rise, ``MBIST_STATUS.BUSY`` falls once the element in
progress has ended, and pixels stay blocked until the pixel reset. A later rise
starts a new test. A pixel reset during a test stops it at once and clears its
result. A rise of ``mbist_start`` while ``test_mode`` is high is ignored, and
``test_mode`` must not rise during a test.

No access waits for a running test. The requests that can meet one have these
outcomes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request during a test
     - Outcome
   * - APPLY
     - Completes as at any other time, and the pixel domain loads the set. The
       pixel reset that must follow clears it, and the post-reset apply then
       sends the hold set again, which is this set unless a later APPLY
       replaced it.
   * - SNAPSHOT
     - Completes. The frame and drop counts have not moved since the test
       started. The event count includes the queued events transferred since
       then (at most eight).
   * - ZONE_READ
     - Completes without waiting. ``ZONE_DATA`` is undefined, because the
       coefficient memories are under test.
   * - ``ZONE_CTRL.RESET``
     - Completes and has no effect on the test. The pixel reset that follows
       clears the armed zone reset.
   * - read of ``STATUS`` or ``MBIST_STATUS``
     - Returns the synchronized levels at any time.
   * - ``hresetn``
     - The test runs on. ``MBIST_STATUS`` and ``STATUS.MBIST_HOLD`` read 0
       after the release until the synchronizers refill, and show the state of
       the test again within three ``hclk`` cycles. Bits 10 to 4 show only
       while ``DONE`` reads 1.
   * - ``pix_rst_n``
     - The test stops at once and its result is cleared. ``MBIST_STATUS``
       reads 0 within three ``hclk`` cycles of the assertion. If ``DONE`` was
       1, the memory bits can read their old value or 0 in those cycles. With
       ``mbist_start`` still high, no test starts after the release.

Test
====

The block has two test modes besides the functional one.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Behaviour
   * - functional
     - 0
     - 0
     - as described above
   * - scan capture
     - 0
     - 1
     - flops capture their functional inputs; ``pix_rst_n`` reaches the
       pixel-domain flops directly and every SRAM enable, functional and
       BIST, is held low
   * - scan shift
     - 1
     - 1
     - chains 0 to 6 shift on ``pix_clk`` and chain 7 on ``hclk``, from
       ``scan_in[k]`` to ``scan_out[k]``

The seven SRAM arrays are tested by the memory test, which runs in the
functional mode (`Memory test`_). ``test_mode`` holds the BIST enables low as
well as the functional ones, so scan neither writes nor reads the arrays, and
no memory test starts while ``test_mode`` is high.

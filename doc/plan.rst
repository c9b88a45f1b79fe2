==========================
Reindeer-DET specification
==========================

Reindeer-DET is one channel of the defect detector in the readout chip of an
actinic mask-blank inspector. It takes the pixels of one 512-column sensor tap
at up to one pixel per cycle of a 120 MHz pixel clock, whitens the speckle
background of the substrate with an adaptive prediction-error filter, scores the
residual against two radially symmetric defect signatures, and raises an event
wherever a score stands out from the local noise level. Events leave on a
valid/ready link to the adjacent packer. An AHB-Lite slave on the 50 MHz fabric
clock holds the configuration and the counters.

The block is one flat IHP SG13G2 hard macro, ``reindeer_det``, with seven SRAMs
and about 31,000 logic cells. The parameter ``TAPS`` (6 to 10) sets the number
of predictor taps and moves the size most. The trial synthesis set it to 8 (see
`Outline`_). A built-in self-test checks the SRAMs for production (see
`Memory test`_). Ports, registers and the outcome of colliding requests are
specified in *Reindeer-DET interface*.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Unit
     - Function
     - Memories
   * - ``pixel_input``
     - port registers, acceptance, column, line and frame tags, ``advance``
     -
   * - ``line_buffer``
     - two previous pixel lines, predictor taps
     - LB
   * - ``predictor``
     - prediction, residual, sign-error update, zone banks and swap
     - CF0, CF1, CF2
   * - ``residual_lines``
     - five previous residual lines, 5x5 residual window
     - RL0, RL1
   * - ``matched_filter``
     - scores of the two signatures
     -
   * - ``noise_estimator``
     - column sums, window energy, square root
     - CS
   * - ``detector``
     - alignment of scores and noise, threshold, event words
     -
   * - ``event_queue``
     - 8-entry queue, event and drop counts, link registers
     -
   * - ``ahb_regs``
     - AHB-Lite slave, staged set, commands, status
     -
   * - ``config_sync``
     - clock crossings, pending, hold, next and frame sets, snapshots, zone
       read-back
     -
   * - ``mbist_sequencer``
     - memory test start, element sequence and result
     -
   * - ``mbist_collar_1p``
     - memory test of one SRAM, placed beside it
     - one collar for each SRAM
   * - wrappers
     - ``sram_1p_256x64``, ``sram_1p_64x64``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     -

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 30 32 24

   * - Name
     - Kit macro
     - Contents
     - Access per accepted pixel
   * - LB
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - pixels of lines y-1 and y-2 (24 of 32 bits a column)
     - one slot at P1
   * - CF0, CF1, CF2
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - one coefficient set per zone at addresses 0 to 31, TAPS x 18 bits
       spread over the same address of the three macros (CF2 only for TAPS
       of 8 or more)
     - one prefetch read and one write-back per zone, plus register read-back
   * - RL0, RL1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - residual lines y-1 to y-3 (RL0) and y-4, y-5 (RL1), 10 bits each
     - one slot at the second stage of M
   * - CS
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 21-bit column sums
     - one slot at the second stage of Q

Every SRAM sits behind its wrapper. The wrapper connects the BIST inputs to the
memory test collar of its SRAM, ties ``A_DLY`` high, holds every memory enable
and BIST enable low while ``test_mode`` is high, and captures DOUT in a flop
placed at the macro pins. Every macro is written with all bit-mask bits set. A
write is made with REN low, so DOUT keeps the last word read until the next
read. No SRAM content survives a pixel reset into a result (see `Resets`_).

Line memory words
~~~~~~~~~~~~~~~~~

LB, RL0, RL1 and CS hold 512 columns in 256 words of 64 bits. Word w holds
column 2w in bits 31:0 and column 2w+1 in bits 63:32, and each half has the
layout of one column.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Memory
     - Column half, as read by line y
   * - LB
     - line y-1 in bits 11:0, line y-2 in bits 23:12, bits 31:24 zero
   * - RL0
     - e(x, y-1), e(x, y-2), e(x, y-3) in bits 9:0, 19:10, 29:20
   * - RL1
     - e(x, y-4), e(x, y-5) in bits 9:0, 19:10
   * - CS
     - the column sum in bits 20:0

Each memory serves one stream of pipeline elements, and each element gives it
exactly one access slot, at the ``advance`` edge that moves the element out of
the memory's slot stage. An element at an even column 2k reads word k+1, and an
element at an odd column 2w+1 writes word w, which both its columns now
complete. The port therefore never sees two requests at one edge, whatever the
pattern of ``pix_valid``, and the schedule needs no state beyond the column's
parity and the stream's own pipeline. The address is the column's upper eight
bits, plus one for a read, modulo 256, so column 510 reads word 0.

The capture flops take DOUT at the ``advance`` edge after a read. They then
hold word k+1 while the elements at columns 2k+2 and 2k+3 are in the stage that
uses the read data, and the column's parity selects the half. The read word is
thus used one word after it is read, and the write has no lag: its even half
is still in the pipeline, one stage behind the writing element, so no staging
register is needed.

.. list-table::
   :header-rows: 1
   :widths: 10 16 20 54

   * - Memory
     - Slot stage
     - Read data used at
     - Write data of word w
   * - LB
     - P1
     - L2, as column x+2
     - pixels of columns 2w (L1) and 2w+1 (P1), and line y-1 of both columns
       from the captured word w
   * - RL0, RL1
     - M, second stage
     - the same stage, as column x
     - the new column of 2w in the window's newest column (third stage of
       M) and the new column of 2w+1 (second stage)
   * - CS
     - Q, second stage
     - the same stage, as CS[x]
     - the new sum of 2w (third stage of Q) and of 2w+1 (second stage)

The read of word w for line y must come after the write of word w for line
y-1. In a line of 512 pixels the write of word w comes at column 2w+1 and its
next read at column 2w-2 of the next line, at least 508 elements later. The
first word of a line is read at column 510 of the line before, and the second
at column 0 of the line itself.

Pixel stream
============

A pixel is offered in each ``pix_clk`` cycle in which ``pix_valid`` is high.
Pixels are 12-bit unsigned. ``pix_sol`` marks the first pixel of a line and
``pix_sof`` the first pixel of a frame, which is also the first of its line
whether or not ``pix_sol`` is high with it. Both are only meaningful with
``pix_valid``. Every line has exactly 512 pixels (columns 0 to 511). The frame
height H is not known to the block. Every frame with H of 5 or more is scored,
and smaller frames give no events.

Every accepted pixel carries three tags.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Tag
     - Bits
     - Value
   * - column x
     - 9
     - 0 at the first pixel of a line, then +1 per accepted pixel
   * - line y
     - 12
     - 0 at the first pixel of a frame, then +1 per line, modulo 4,096; a
       flag beside the tag is set from the line after line 4,095 to the end
       of the frame
   * - frame
     - 8
     - 0 for the first frame accepted after a pixel reset, then +1 per accepted
       frame, modulo 256

After a pixel reset the block accepts no pixel until both of these have
happened:

#. the first configuration apply after the reset has landed in the pixel
   domain (``cfg_ready``), and
#. a pixel with ``pix_sof`` arrives.

From then on every valid pixel is accepted until a memory test starts. The
acceptance signal is

::

   advance = pix_valid_q and not mbist_hold
             and (in_frame or (pix_sof_q and cfg_ready))

where ``pix_valid_q`` and ``pix_sof_q`` are the port registers,
``in_frame`` is set by the first accepted pixel after a pixel reset, and
``mbist_hold`` is set from the start of a memory test until the next pixel
reset. Outside the frame every pixel reads as zero: a predictor tap at a column
below 0 or above 511, or at a line above the first line of the current frame,
is 0. In this document "line 0", "y <= 4" and "line 4 or more" count the lines
from the frame's first line and do not wrap, since the units read the tag
together with its flag. Only the tag and the event's centre line field wrap,
modulo 4,096.

Lines of other lengths
----------------------

A short line ends with a ``pix_sol`` before its column 511. A long line has
more than 512 pixels before the next ``pix_sol``. Neither stops the block, and
every pixel is accepted and tagged as usual. ``pix_sol`` sets the column to 0 and
advances the line, and otherwise the column counts on modulo 512, so the pixels
of a long line beyond the 512th take columns 0, 1 and so on of the same line.
LB, RL0, RL1 and CS are addressed by these tags, and a pixel's zone is its
tagged column divided by 16.

A line that ends on an even column 2w leaves word w of each line memory
unwritten, because no element at column 2w+1 follows, and its last element
reads word w+1 ahead. The first two elements of the next line then find word
w+1 in the capture flops instead of word 0 (a line of 301 pixels leaves word
150 unwritten, and the next line's columns 0 and 1 read word 151). This is one
of the ways in which the line memories and column sums hold lines that do not
match the tags, as below.

A frame with such a line is exact up to the first pixel of that line. Every
window whose newest pixel comes before it gives the events of the reference
model. From that pixel on, the zones are swapped out of order, an update for a
zone that is neither active nor retiring is dropped, and the line memories and
column sums hold lines that do not match the tags. The coefficients, the
residuals, the scores and the noise levels are then undefined.

The windows themselves still follow the tags. Every accepted pixel whose tagged
column and line are both 4 or more completes the window centred two columns and
two lines back. That window is decided with the score and noise it carries, and
each of its events carries those centre tags and the pixel's frame number. The
event link and the counters are not affected. Every event is either transferred
and counted in ``EVENT_COUNT``, or dropped and counted in ``DROP_COUNT``.

The results are exact again after the next pixel reset, or from the frame start
at which a zone reset acts, provided the line before that frame start had 512
pixels. The last pixels of that line are still in the predictor when the frame
starts, and only after a full line do they all belong to zone 31, whose set the
zone reset discards. The line memories and column sums need no reset, because
taps above line 0 read 0, the column sums restart at line 0 and only complete
windows are scored. Line 0 writes every word of each line memory, and its
column 510 reads word 0 for line 1, so a word left unwritten by a line that
ended on an even column is replaced before it is read again. A zone read returns the model's coefficients again once
the zone has been written back after that frame start. A frame start without a
zone reset ends nothing, since the coefficients carry over from frame to frame.

Predictor
=========

Taps
----

The predictor uses the first ``TAPS`` entries of a fixed list of (column, line)
offsets from the current pixel.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Tap i
     - Offset (dx, dy)
     - Used when TAPS is at least
   * - 0
     - (-1, 0)
     - 6
   * - 1
     - (0, -1)
     - 6
   * - 2
     - (-1, -1)
     - 6
   * - 3
     - (+1, -1)
     - 6
   * - 4
     - (-2, 0)
     - 6
   * - 5
     - (0, -2)
     - 6
   * - 6
     - (-2, -1)
     - 7
   * - 7
     - (+2, -1)
     - 8
   * - 8
     - (-1, -2)
     - 9
   * - 9
     - (+1, -2)
     - 10

With eight taps the predictor sees two pixels to the left, five on the line
above and one two lines up.

Arithmetic
----------

For the pixel value v at (x, y), ``x_i`` is the pixel at (x+dx_i, y+dy_i) of the
same frame, or 0 outside the frame, with y counted from the frame's first line
without a wrap. The coefficients ``c_i`` are signed 18-bit
values in Q2.16 (range -131072 to 131071). All sums are exact integers.

::

   acc = sum over i of c_i * x_i
   p   = floor((acc + 32768) / 65536)          round half up
   e   = clamp(v - p, -512, 511)               residual, signed 10 bits
   s   = sign(e)                               -1, 0 or +1

   delta_i = s * (x_i >> STEP)
   c_i     = clamp(c_i + delta_i, -131072, 131071)

The update is in coefficient LSBs and truncates through the shift by ``STEP``
(0 to 15).

Adaptation distance
-------------------

The adaptation distance is exactly five accepted pixels. The prediction of
pixel n uses every update from pixels up to n-5 and none from pixels n-4 to
n-1. Pixels are counted in acceptance order, across lines and frames, however
many cycles lie between them.

Zones
-----

Each zone ``z = x >> 4`` (32 zones of 16 columns) owns one coefficient set. An
update is applied to the zone of the pixel that produced it. Every zone has a
fresh flag. A pixel reset sets all 32 flags, and a zone reset
(``ZONE_CTRL.RESET``) sets them at the next frame start.

A swap-in happens at every accepted pixel whose zone differs from that of the
previous accepted pixel, and at the first accepted pixel after a pixel reset.
At a swap-in of zone z with its fresh flag set, the coefficients of z are loaded
with ``ZONE_INIT`` of the pixel's frame configuration and the flag is cleared.
The flag is tested at the swap-in, never at the prefetch.

The reference model runs these steps for each accepted pixel n, in this order:

#. apply the pending update of pixel n-5 to the zone of pixel n-5,
#. if n is a swap-in and its zone is fresh, load ``ZONE_INIT`` and clear the
   flag,
#. predict with the coefficients of the zone of n, and compute e and s,
#. queue the update of n (its zone and its deltas, with ``STEP`` of the frame
   configuration of n).

A zone reset is aligned to the frame. The ``ZONE_CTRL.RESET`` write crosses to
the pixel domain by its own handshake and only arms a flag there. All 32 zones
are marked fresh one ``pix_clk`` cycle after the first pixel of the next frame
is accepted, before that pixel reaches its swap-in, so that pixel's swap-in and
every later one take the new frame's ``ZONE_INIT``. The reset is armed once
``STATUS.ZONE_RESET_BUSY`` reads 0 after the write. A reset armed at any time
during frame f (after its first pixel was accepted) or in the vertical blanking
after it therefore acts exactly at the start of frame f+1, and a new
``ZONE_INIT`` whose apply lands before that frame start is the one loaded. A
request that reaches the pixel domain in the same cycle as a frame start acts
at the following frame. A pixel reset clears the armed flag, since it marks
every zone fresh itself. The reference model takes a zone reset only as "before
frame f".

Zone swap
---------

Three register banks serve the swap. The prefetch bank is read from CF during
the previous zone. At the zone boundary the active bank becomes the retiring
bank and the prefetch bank becomes active. The updates still in flight from the
old zone (at most four) go to the retiring bank, which is written back to CF
before the next boundary.

The prefetch read and the write-back are made in ``advance`` cycles at fixed
slots, given by the column offset in its zone (x & 15) of the pixel that enters
E0 at that ``advance`` edge.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Offset
     - Action
   * - 0
     - swap-in: the active bank becomes the retiring bank, and the prefetched
       set (or ``ZONE_INIT`` if the zone is fresh) becomes active. The fresh
       flag is cleared. The swap and the fresh flag of the zone that swaps in
       are registered one edge earlier, as the pixel enters W, and the copy
       of the flag also follows a zone reset in a stalled cycle.
   * - 1 to 4
     - the last four updates of the old zone land in the retiring bank
   * - 6
     - the retiring bank is written back to CF0 to CF2 in one write
   * - 10
     - prefetch read of zone (z+1) mod 32, captured at the next ``pix_clk``
       edge whether or not ``advance`` is high

A zone's set is therefore in CF from the ``advance`` edge at which the pixel at
offset 6 of the following zone enters E0.

A zone read-back from the register interface reads CF in any ``pix_clk`` cycle
in which the predictor does not access it, stalls included. The set is captured
from the macro outputs at the next clock edge, and the tap is selected from the
captured set and registered at the edge after that, which also acknowledges the
read. A tap of ``TAPS`` or more returns 0. The read returns the set as stored in CF, which is the
zone's last write-back, and never the active or retiring bank.

Residual lines
==============

The residual plane e(x, y) is formed per frame. RL0 and RL1 hold the five
previous residual lines. For each accepted residual at column x the word of
column x is read and written back with the lines shifted by one, on the
schedule of `Line memory words`_, so that the newest column of the 5x5 window
(lines y-4 to y) and the residual e(x, y-5) for the noise estimator are
available together.

A window centre (cx, cy) is scored when cx is in 2 to 509, cy is at least 2,
and the pixel (cx+2, cy+2) exists in the same frame (so cy is at most H-3). The
window is e(cx+i, cy+j) for i and j in -2 to 2. Because only complete windows
are scored, no residual of an earlier frame reaches a result.

Matched filter
==============

The window is summed by squared radius i\ :sup:`2` + j\ :sup:`2` into six
class sums S_k, each signed and at most 13 bits.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Class k
     - Offsets (i, j)
     - Residuals
   * - 0
     - (0, 0)
     - 1
   * - 1
     - (+-1, 0), (0, +-1)
     - 4
   * - 2
     - (+-1, +-1)
     - 4
   * - 4
     - (+-2, 0), (0, +-2)
     - 4
   * - 5
     - (+-1, +-2), (+-2, +-1)
     - 8
   * - 8
     - (+-2, +-2)
     - 4

Each signature s (0 and 1) has six signed 8-bit coefficients w_s,k, one per
class. The score is exact in signed 22 bits:

::

   score_s = sum over k in (0, 1, 2, 4, 5, 8) of w_s,k * S_k

Noise estimator
===============

CS holds, for every column, the sum of the squared residuals of the last five
lines. For the residual at column x of line y:

::

   stored = 0              if y = 0,   otherwise CS[x]
   sub    = 0              if y <= 4,  otherwise e(x, y-5)^2
   CS[x]  = stored + e(x, y)^2 - sub              21 bits, never wraps

Only the stored sum is replaced in line 0. The subtracted square is masked in
lines 0 to 4, because the rows before the frame count as zero (finding R1 of
the design review). Here y counts from the frame's first line without a wrap,
so the column sums go on across a wrap of the line tag.

The window energy of centre (cx, cy) is the sum of CS[cx-2] to CS[cx+2] after
line cy+2 has been added (23 bits). It equals the sum of the 25 squares of the
window. The noise level is

::

   noise = floor(sqrt(energy))                    12 bits

computed by the non-restoring method, pipelined at one result per ``advance``.
The energy is taken as a 24-bit operand of twelve bit pairs d_11 to d_0. Each
of the twelve steps handles one pair, from the most significant, with a signed
remainder r and the root q (both 0 at the start):

::

   if r >= 0:  r = 4*r + d_k - (4*q + 1)
   else:       r = 4*r + d_k + (4*q + 3)
   q = 2*q + (1 if r >= 0 else 0)

The root needs no final correction. Only the remainder would, and it is not
used. The method is described in R. Smyk and M. Czyżak, *Implementation at the
RTL level of square rooting with a use of non-restoring method*, Poznan
University of Technology Academic Journals, Electrical Engineering, No. 87,
section 2.

The reference model checks its running column sums against a direct sum of the
25 squares, and its square root against an exact integer floor square root.

Detector and events
===================

An event for signature s is raised exactly when

::

   DETECT_EN = 1  and  16 * |score_s| >= THRESH * noise

with ``THRESH`` unsigned 4.4 (8 bits). A window of zero residuals therefore
raises both events (finding R6), and ``THRESH`` = 0 raises every scored event.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Width
     - Field
   * - 63:52
     - 12
     - centre line cy, modulo 4,096
   * - 51:43
     - 9
     - centre column cx
   * - 42
     - 1
     - signature s
   * - 41:20
     - 22
     - score_s, two's complement
   * - 19:8
     - 12
     - noise
   * - 7:0
     - 8
     - frame number of the centre

Events leave in raster order of their centres, and signature 0 before
signature 1 for the same centre.

Event queue
===========

The queue holds exactly eight events, counting the one presented on
``evt_data``. It takes up to two writes per cycle, in signature order, in the
cycles in which the detector's last stage advances. A write is accepted when
the queue holds fewer than eight events at the start of the cycle, where the
second write of a cycle also counts the first. Otherwise the event is dropped
and ``DROP_COUNT`` counts it, by two when both writes of a cycle are dropped. A
transfer on the link frees its entry for the next cycle, not for the same one.

``evt_valid`` and ``evt_data`` are registers. ``evt_ready`` may drive the pop
decision directly. ``evt_valid`` stays high and ``evt_data`` stable until the
transfer, which is a rising edge of ``pix_clk`` with ``evt_valid`` and
``evt_ready`` both high. The event count counts transfers. The event, drop and
frame counts are 32 bits and are cleared by the pixel reset. The event and
frame counts wrap. The drop count adds no drop while its bit 31 is set, so it
stops at 0x8000_0000 or 0x8000_0001 and never wraps. The event
and drop counts change one ``pix_clk`` cycle after the transfer or drop that
they count, and the frame count changes at the edge that accepts the frame's
first pixel.

Per-frame configuration
=======================

A configuration set holds ``DETECT_EN`` (1 bit), ``THRESH`` (8), ``SIG0`` and
``SIG1`` (six 8-bit coefficients each), ``STEP`` (4) and ``ZONE_INIT0`` to
``ZONE_INIT(TAPS-1)`` (18 bits each).

Every pixel belongs to a frame. Everything that concerns the pixel uses the set
that was current in the pixel domain when the first pixel of its frame was
accepted. For a window this is the frame of the centre, which is also the frame
of its last pixel.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Field
     - Used at
   * - ``STEP``
     - the update of the pixel (E4)
   * - ``ZONE_INIT``
     - the swap-in of the pixel (E0)
   * - ``SIG0``, ``SIG1``
     - the matched filter, for the window whose last pixel it is
   * - ``THRESH``, ``DETECT_EN``
     - the detector comparison, for the same window

The apply handshake loads the pixel domain's next set. The next set is copied
into a frame set when the first pixel of a frame is accepted. Each unit keeps
its own active copy and switches it from the frame set, never from the next
set, when that first pixel reaches the stage that uses it. The tail of a frame
that is still in the pipeline while the next frame arrives is therefore
finished with its own set (finding R5), and a set that lands after a frame's
first pixel was accepted never reaches that frame (case S2 of the design
review). A set that lands in the same cycle as a frame start applies from the
following frame.

The predictor takes ``ZONE_INIT`` from the frame set without a copy of its own.
When the frame set changes, the pixels of the old frame still ahead of E0 are
columns 509 to 511, which start no zone.

Pipeline
========

The pixel pipeline moves only in cycles in which ``advance`` is high. In every
other cycle each pipeline register, clock gate and SRAM enable holds. Every
stage carries a live bit and the tags of its own pixel, and nothing in the
pipeline depends on a free-running count of cycles. The results of the last
pixels of a frame therefore wait inside the pipeline until the next accepted
pixels push them out. Only the port registers, the link side of the event queue,
the zone read-back and the crossings run freely.

The latency of a stage is the number of ``advance`` edges that move a pixel to
it from the stage in the After column.

.. list-table::
   :header-rows: 1
   :widths: 9 17 44 14 16

   * - Stage
     - Unit
     - Contents
     - After
     - Latency
   * - P0
     - ``pixel_input``
     - port registers of ``pix_valid``, ``pix_sol``, ``pix_sof``,
       ``pix_data``, loaded every cycle
     -
     - free-running
   * - P1
     - ``pixel_input``
     - accepted pixel with its tags
     - P0
     - 1
   * - W
     - ``line_buffer``
     - pixel and its taps, zeroed outside the frame, after L1 (an LB read
       in flight) and L2 (the read word captured, giving column x+2). The live bit
       and column of the L2 pixel give the pixel's swap and the fresh flag of
       its zone, registered as it enters W
     - P1
     - 3
   * - E0
     - ``predictor``
     - window and a registered copy of the zone's coefficients
     - W
     - 1
   * - E1
     - ``predictor``
     - Booth partial products of all taps, compressed to two rows in one
       carry-save tree
     - E0
     - 1
   * - E2
     - ``predictor``
     - final merge and carry-propagate add
     - E1
     - 1
   * - E3
     - ``predictor``
     - rounding, residual, saturation, sign
     - E2
     - 1
   * - E4
     - ``predictor``
     - update add and saturation, written into the bank that the registered
       ``hit_active`` and ``hit_retiring`` choose. They are formed at the edge
       that moves E3 to E4 and W to E0, from the tags of those two pixels and
       the retiring zone after that edge
     - E3
     - 1
   * - R
     - ``residual_lines``
     - residual register between the predictor and the east half
     - E3
     - 1
   * - M
     - ``residual_lines``
     - 5x5 window of the newest column, e(x, y) and e(x, y-5), after one
       stage with the RL reads in flight and one with the read words captured
       and the RL slot
     - R
     - 3
   * - S
     - ``matched_filter``
     - class sums, then the products with the sums of three of them for
       each signature, then the score (``MF_STAGES`` = 3)
     - M
     - 3
   * - Q
     - ``noise_estimator``
     - squares with the CS read in flight, change of the sum with the
       captured word and the CS slot, the five column sums of the window,
       window energy, then five root stages of four, two, two, two and two
       steps (``NE_STAGES`` = 9)
     - M
     - 9
   * - D
     - ``detector``
     - scores delayed by six stages (``NE_STAGES`` - ``MF_STAGES``) to meet
       the noise level, the last of them also holding the score magnitudes,
       then one compare stage holding THRESH times the noise level, the
       compare and both event words
     - S, Q
     - 7 after S, 1 after Q
   * - total
     -
     - window in D, its events pushed
     - P1 holding the window's newest pixel
     - 21

The events of a window whose newest pixel is n are pushed while D holds the
window and P1 holds pixel n+21. They are written into the queue at the next
``advance`` edge, which accepts pixel n+22. With an empty queue, an event
written at an edge is loaded into the link register at the next ``pix_clk``
edge, whether or not ``advance`` is high, so ``evt_valid`` rises one cycle
after the write.

The loop E0 to E4 gives the adaptation distance of five. The update of pixel n
is written into the bank at the ``advance`` edge at which pixel n+5 enters E0.
The loop is not pipelined further, so the sign, ``STEP`` and the E4 copies of
the window fan out to every tap's updater in one cycle. The total latency must
stay below 1,024 accepted pixels, so that a frame of two lines pushes the
events of the previous frame out.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 16 40

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Serves
   * - ``pix_clk``
     - 8.333 ns
     - 0.25 ns
     - 0.05 ns
     - pixel pipeline, SRAMs, event link
   * - ``hclk``
     - 20 ns
     - 0.6 ns
     - 0.05 ns
     - AHB-Lite slave, fabric side of the crossings

The two clocks are asynchronous. The setup uncertainty is 3% of the period.
Every path is timed at the slow corner (1.08 V, 125 C) with a 5% derate, and
hold also at the fast corner.

Speed grades
------------

The same layout is signed off as three speed grades. The 120 MHz grade is the
block as specified above. The 150 MHz grade serves a sensor line rate of
281 kHz and the 160 MHz grade one of 300 kHz, still 512 pixels in every
533-cycle line. Only the pixel period and the budgets that are shares of it
differ. The function, the ports, the registers, the modes, ``hclk``, the scan
chains and the memory test are the same in all three. The adaptation distance
and the throughput are counted in pixels and cycles, so they do not change
with the grade either.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - 120 MHz
     - 150 MHz
     - 160 MHz
   * - ``pix_clk`` period
     - 8.333 ns
     - 6.667 ns
     - 6.25 ns
   * - ``pix_clk`` setup and hold uncertainty
     - 0.25 ns, 0.05 ns
     - 0.2 ns, 0.05 ns
     - 0.1875 ns, 0.05 ns
   * - pixel inputs, input delay (65%)
     - 5.417 ns
     - 4.333 ns
     - 4.0625 ns
   * - event link in and out, memory test outputs (45%)
     - 3.75 ns
     - 3.0 ns
     - 2.8125 ns
   * - AHB-Lite in and out (40% of ``hclk``)
     - 8 ns
     - 8 ns
     - 8 ns
   * - one-period bounds (crossings, ``mbist_start``, BIST enables)
     - 8.333 ns
     - 6.667 ns
     - 6.25 ns
   * - line rate at 533 cycles a line
     - 225 kHz
     - 281 kHz
     - 300 kHz
   * - functional constraints
     - ``func.sdc``
     - ``func_150.sdc``
     - ``func_160.sdc``
   * - sign-off configuration
     - ``reindeer_det.toml``
     - ``reindeer_det_150.toml``
     - ``reindeer_det_160.toml``

``hclk`` stays at 20 ns with 0.6 ns of setup uncertainty, and the scan shift
mode at 40 ns for both clocks, in every grade. Each functional file sets the
period and the budgets and shares the rest of the constraints. The testbench
runs each grade at its period (``+period_ns=6.25`` at 160 MHz).

The layout is closed at 160 MHz, and the 120 and 150 MHz grades are judged on
that same layout. A layout closed at the shortest period meets the longer ones
with room in every budget, because each budget is a share of the period.
Synthesis keeps the 150 MHz constraints of release 2.0, so the netlist that
is placed is release 2.0's and the closure works on the layout alone (see
`Closure at 160 MHz`_). Release 2.1 adds the 160 MHz grade in the outline of
release 2.0, with its macro places and pins, so that it can replace release
2.0 in a chip unchanged.

Crossings
---------

Four four-phase handshakes cross between the clocks. The fabric side requests
and the pixel side acknowledges. Every request and acknowledge level crosses
through ``sync_2ff``. Data are held stable while their handshake is open and
are taken by an enable that follows a synchronizer output.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Handshake
     - Fabric side starts it
     - Pixel side, on the request
     - Fabric side, on the acknowledge
   * - apply
     - when an APPLY is pending or synchronized ``cfg_ready`` is low, with the
       hold set, loaded from the pending set if an APPLY is pending
     - loads the next set from the hold set, sets ``cfg_ready``
     - drops the request
   * - snapshot
     - with nothing held
     - loads its snapshot registers from the live event, drop and frame counts
     - loads ``EVENT_COUNT``, ``DROP_COUNT``, ``FRAME_COUNT`` from them
   * - zone read
     - with ``ZONE_SEL`` copied into a held selection as it starts
     - reads CF at that zone in a cycle without a predictor access and
       captures the tap
     - loads ``ZONE_DATA``
   * - zone reset
     - with nothing held
     - arms the zone reset for the next frame start
     - drops the request

A handshake is open from the rise of its request until its synchronized
acknowledge has fallen again. It starts only while it is idle (request low and
synchronized acknowledge low) and the fabric side sees the pixel domain alive.
The pixel side acknowledges as it acts, and its acknowledge follows the request
down. It acknowledges a zone read three or four ``pix_clk`` cycles after it
takes the request, since the CF read waits at most one cycle for a predictor
access. Two more levels cross from the pixel side: ``pix_alive`` (0 in pixel
reset, 1 afterwards) and ``cfg_ready`` (0 from the pixel reset until the first
apply lands). The memory test adds three levels and the seven fail flags, which
are taken while the synchronized done level is high (see `Status crossing`_).

The hold set, the held zone selection and the pixel side's snapshot and zone
data registers have no asynchronous reset, so a reset of one side can never
change them while the other side may be taking them. Every crossing path gets
``set_max_delay -ignore_clock_latency`` of one ``pix_clk`` period of the
grade (8.333, 6.667 or 6.25 ns) and ``set_false_path -hold``. The data are
stable for at least two cycles of the receiving clock before they are taken,
so only the skew between the bits of one bus matters, and one ``pix_clk``
period bounds it.

Clock ratio
-----------

The handshakes do not depend on the ratio of the two clocks. Every request and
acknowledge is a level that stays until the other side has answered it, and
the data of a handshake are held from its start until it closes, so neither
side has to catch a pulse of the other. Data are taken at least two periods of
the receiving clock after they are launched, which covers the crossing delay
at any allowed period. The ``pix_clk`` period may therefore be any value from
the grade's period (8.333, 6.667 or 6.25 ns) and the
``hclk`` period any value from 20 ns, in either order. A slower clock only makes the handshakes longer. Every handshake passes
four levels through synchronizers, and each pass takes two to three periods of
the receiving clock.

A zone read holds its result from the acknowledge until the handshake closes.
``ZONE_DATA`` is the coefficient that the pixel domain read when the request
arrived, even when a slow ``hclk`` lets the zone be written back before the
fabric side takes the result.

Two reset rules depend on the periods:

* ``pix_rst_n`` must be low for at least three ``hclk`` periods, which is the
  60 ns of `Minimum lengths`_ at an ``hclk`` of 20 ns. The fabric side must see
  the pixel domain in reset to abandon its requests.
* The outcomes of a fabric reset during an open handshake, as the interface
  lists them under Collisions, need two ``pix_clk`` periods and two crossing
  delays (one crossing bound each at most) to fit into two ``hclk`` periods.
  The ``pix_clk`` period must then be at most the ``hclk`` period less the
  crossing bound, which is 8.333 ns in the 120 MHz grade, 6.667 ns in the
  150 MHz grade and 6.25 ns in the 160 MHz grade. At an ``hclk`` of 20 ns the
  ``pix_clk`` period may then be up to 11.67, 13.33 and 13.75 ns, and each
  grade's own period lies well inside. The pixel side can act on a withdrawn
  request until two ``pix_clk`` edges after the last edge that saw it high.
  Its acknowledge must reach the fabric side before the second ``hclk`` edge
  after the assertion, because that edge decides whether the next handshake
  may start when the settle window ends. With a slower ``pix_clk`` a command
  that starts after the settle window can be answered by the acknowledge of
  the withdrawn request.

The testbench runs apply, zone reset, snapshot and zone read at two ends, each
at four phases of ``hclk`` against ``pix_clk``: ``hclk`` at twelve ``pix_clk``
periods, and ``hclk`` at a quarter of the ``pix_clk`` period. The RTL
simulation has no delays, so only the ratio matters, and the second end stands
for a ``pix_clk`` of 80 ns against an ``hclk`` of 20 ns.

Resets
======

``pix_rst_n`` is asserted asynchronously and released through ``reset_sync``,
two flops on ``pix_clk``. ``hresetn`` is released synchronously to ``hclk`` by
the bus and is taken directly, without a synchronizer, by every register of the
fabric side. Its release is timed as an AHB-Lite input (recovery and removal).
Both are active low.

Pixel reset alone
-----------------

The assertion clears every pixel-domain register that has a reset: the live
bits, ``advance``, the tags, the counts, the queue (``evt_valid`` goes low),
the next and frame sets (to the register reset values), ``cfg_ready``,
``pix_alive`` and the pixel side of every handshake. All 32 fresh flags are set
and an armed zone reset is cleared. The SRAM contents are not cleared
and are never needed afterwards (fresh flags, zero taps outside the frame,
masked column sums and complete windows). An access cut short by the
asynchronous assertion can leave an SRAM word undefined. No result needs it,
and a zone read of a zone not written back since the reset is undefined.

The fabric side sees ``pix_alive`` low, abandons every open request, and clears
the pending snapshot, zone read and zone reset. A SNAPSHOT, ZONE_READ or
``ZONE_CTRL.RESET`` written while it sees the pixel domain in reset is dropped
in the same way. A pending APPLY, the staged set, the pending set and the hold
set are kept, and an APPLY written in this time waits. Register accesses go on
as usual.

After the release the pixel domain accepts no pixel until a set has landed.
Whenever the fabric side sees the pixel domain alive and waiting for a set
(``cfg_ready`` low) with the apply handshake idle, it starts an apply by
itself: the post-reset apply. It sends the pending set if an APPLY is pending,
and the hold set as it stands otherwise. Because ``cfg_ready`` is a level, the
fabric side starts the apply again after anything that abandoned it, a fabric
reset included, for as long as the pixel domain waits (case S5 of the design
review). With ``hclk`` running and ``hresetn`` high the post-reset apply lands
no later than 24 ``pix_clk`` cycles after the release, so a frame whose
``pix_sof`` comes later is accepted. An earlier frame is lost whole (finding
R7). The bound adds up the worst case of each step, counting one extra edge
wherever a synchronizer's first stage can go metastable: four ``pix_clk`` edges
until ``pix_alive`` rises, one crossing path of one period, four ``hclk``
edges through the synchronizer and to the request, another crossing path, and
four ``pix_clk`` edges through the synchronizer and to the load. This is
163 ns, or 19.6 cycles, at 120 MHz, 147 ns, or 22.0 cycles, at 150 MHz, and
142.5 ns, or 22.8 cycles, at 160 MHz.

Fabric reset alone
------------------

The assertion clears every fabric-side register: the AHB-Lite address phase,
the staged and pending sets (to the register reset values), the pending
commands, the requests, the counter and ``ZONE_DATA`` registers, and the
synchronizers. A snapshot or zone read cut by the reset is abandoned, and its
registers read 0 until the next command of that kind completes. No transfer is
accepted while ``hresetn`` is low, and the first transfer after the release
edge is accepted (finding R3).

The synchronizers read 0 until they have refilled, which could look like a
pixel reset. The fabric side therefore starts and abandons nothing during the
first three ``hclk`` cycles after the release, the settle window. Commands
written in those cycles wait and are carried out afterwards. After the settle
window, once the apply handshake is idle, the hold set takes the register reset
values synchronously, before any apply.

The pixel domain keeps running on its sets and its event stream is not
disturbed. An apply that was open at the assertion has either landed whole or
not at all. No set is sent because of the fabric reset, unless the pixel domain
is still waiting for its post-reset apply. In that case the apply sent carries
the register reset values, or the pending set of an APPLY written since the
release.

Both resets
-----------

With both resets, in either order of release, the pixel domain waits for a set,
and the fabric side sends the hold set with its reset values (or a pending set)
as soon as it sees the pixel domain alive and waiting.

Minimum lengths
---------------

``pix_rst_n`` must be low for at least 60 ns. Every pixel-domain register is
cleared by the asynchronous assertion, so the pipeline, the queue and the pixel
side of every handshake need no ``pix_clk`` edge in reset, and ``pix_clk`` is
needed only for the release. The longest requirement is on the fabric side,
which must see ``pix_alive`` low to abandon its requests and clear its pending
commands. ``pix_alive`` goes low at the assertion. The first ``hclk`` edge after
it may leave the synchronizer's first stage metastable, so a settled low is
certain only at the second edge, which needs two periods (40 ns). The third
period is margin for the synchronizer window and the clock uncertainty. The
abandoned handshakes need nothing more, because their acknowledges are cleared
with the pixel domain.

``hresetn`` must be low for at least one rising edge of ``hclk``. Every
fabric-side register resets asynchronously, so the assertion alone clears them.
One edge is the bus's own minimum, and it keeps the transfer of that cycle from
being accepted. The pixel side needs no longer reset either. A request withdrawn
by the reset is taken whole within three ``pix_clk`` cycles (25 ns) or not at
all, and the fabric side changes the hold set no earlier than three ``hclk``
cycles (60 ns) after the release.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 11 13 12 12 38

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``pix_clk``
     - ``hclk``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - 8.333 ns (6.667 or 6.25 ns)
     - 20 ns
     - normal operation and the memory test
   * - ``scan_shift``
     - 1
     - 1
     - 40 ns
     - 40 ns
     - scan chains shift, timed with 1.2 ns setup uncertainty

Every flop is a scan flop. Eight chains are stitched after placement by
location, seven on ``pix_clk`` and one on ``hclk``, between ``scan_in[k]`` and
``scan_out[k]``. No chain crosses a clock domain or ends on the first stage of a
synchronizer. Every chain ends on a flop with a reset, so that its scan output
is known as soon as the reset has acted. The RTL ties ``scan_out`` low until the
chains are stitched.

``test_mode`` makes ``reset_sync`` pass ``pix_rst_n`` straight through, so the
tester controls the reset directly. It holds every SRAM enable low, the BIST
enables included, and blocks the start of a memory test. Every clock gate
(``sg13g2_slgcp_1``) takes ``scan_en`` on its test enable, so gated clocks run
while the chains shift.

Memory test
===========

A built-in self-test checks the seven SRAMs for production. It runs on
``pix_clk`` in the ``func`` mode and tests all seven memories at the same time
through their BIST pins. The chip starts it with ``mbist_start`` and reads the
result on ``mbist_done`` and ``mbist_fail``, and ``MBIST_STATUS`` names the
memory that failed. A test overwrites every SRAM, so the pixel function resumes
only through a pixel reset. The ports, the registers, the order of use and the
outcome of AHB-Lite requests during a test are given in *Reindeer-DET
interface* (Memory test).

Start and result
----------------

``mbist_start`` is an asynchronous level. It is taken into ``pix_clk`` through
``sync_2ff`` (reset 0), and a last-value flop ``start_last`` (reset 1) detects
its rise. A test starts at the first ``pix_clk`` edge at which the synchronized
level is 1, ``start_last`` is 0, ``test_mode`` is 0 and no test is running.
Only a rise starts a test, so a level held high starts one test.

At the start the sequencer sets ``busy`` and ``held`` and clears ``done`` and
the fail flop. ``held`` stays set until the next pixel reset, and while it is
set ``mbist_hold`` keeps ``advance`` low (see `Pixel stream`_). No pixel is
accepted during the test or after it, so the pipeline holds and the frame and
drop counts do not move. Events already in the queue are still offered on the
event link and counted when they are transferred.

When every memory has finished, the sequencer loads the seven fail flags, one
per memory, sets the fail flop to their OR and sets ``done``. ``busy`` stays
high through the exit guard (see `Structure`_) and then falls. ``mbist_done``
and ``mbist_fail`` are the outputs of the done and fail flops, which reset to
0. Both hold until the synchronized ``mbist_start`` reads 0, and then both
clear. The flags stay in the pixel domain until the end of the next test
overwrites them or a pixel reset clears them (see `Status crossing`_).

After a test the chip reads the result, lowers ``mbist_start`` and then asserts
a pixel reset, in this order. The SRAM contents are undefined after a test.
The pixel reset makes them harmless, because no result needs an SRAM content
from before a pixel reset (see `Pixel reset alone`_). Until that reset every
offered pixel is dropped, and ``STATUS.MBIST_HOLD`` and ``MBIST_STATUS.HELD``
read 1 to show why.

Abort, resets and test mode
---------------------------

A fall of ``mbist_start`` before ``done`` rises aborts the test. No further
element starts. The sequencer remembers a fall of the synchronized level while
a test runs, so a low that is over before the next element's end still aborts. The element in progress runs to its end, which takes at most
768 operation cycles and the element overhead, then the exit guard runs and
``busy`` falls. ``done`` does not rise, ``mbist_fail`` stays 0 and ``held``
stays set. A later rise of ``mbist_start`` starts a new test from the first
element. A rise that comes while ``busy`` is still high is ignored and not
remembered.

A pixel reset stops a running test at once. Its asynchronous assertion clears
``busy``, ``held``, ``done``, the fail flop and the flags, and every BIST enable
and BIST memory enable of the collars falls with it. The datasheet's guard cycle
is therefore not kept at that edge. This is allowed because the SRAM contents
are undefined anyway and no functional access comes before ``reset_sync``
releases the pixel domain, at least two ``pix_clk`` edges later. ``start_last``
resets to 1, so no test starts after the release while ``mbist_start`` is still
high. After a pixel reset, ``mbist_start`` must be low for the first four
``pix_clk`` cycles after the release of ``pix_rst_n`` before a rise can start
a test (finding M2 of the design review).

A fabric reset does not affect a running test.

``test_mode`` high holds every ``BIST_EN`` and ``BIST_MEN`` pin low, through a
gate after the collar's flops, as it holds the functional enables, and it
blocks the start of a test. A rise of ``mbist_start`` while ``test_mode`` is
high is ignored and not remembered, so after ``test_mode`` has fallen,
``mbist_start`` must fall and rise again. ``test_mode`` must not rise during a
test, because the result is then undefined. ``scan_en`` has no function in the
test and is held low with ``test_mode``.

Algorithm
---------

The test is March C- with a read after every write of its middle elements
(March C+), with two data backgrounds, followed in each background by a
bit-mask element in two phases. An element runs over every address of a
memory in increasing (up) or decreasing (down) order, with one or two
operations per address. The operations of an address run in consecutive
cycles, one per cycle, and the next address follows with no gap. In the table,
0 stands for the background word D(a) of address a and 1 for its inverse. M0 is
the word with every even bit set (0x5555...), and BM is the bit mask, whose 1
bits are written.

.. list-table::
   :header-rows: 1
   :widths: 10 12 60 18

   * - Code
     - Order
     - Operations at each address
     - Operations
   * - 0
     - up
     - w0
     - 1
   * - 1
     - up
     - r0, w1, r1
     - 3
   * - 2
     - up
     - r1, w0, r0
     - 3
   * - 3
     - down
     - r0, w1, r1
     - 3
   * - 4
     - down
     - r1, w0, r0
     - 3
   * - 5
     - down
     - r0
     - 1
   * - 6
     - up
     - mask phase 0: write not D(a) with BM = M0, then read and expect
       D(a) xor M0
     - 2
   * - 7
     - up
     - mask phase 1: write not (D(a) xor M0) with BM = not M0, then read and
       expect not D(a)
     - 2

Codes 0 to 5 are March C+, which is March C- with a read after the write in
codes 1 to 4. That read checks each write at once, so a cell that a single
port's write leaves weak or that a read disturbs is caught in the same
element. March C+ was chosen over March C- for its length (see `Test
length`_). Code 6 inverts the even bits of the stored word and code 7 the odd
ones, so a mask bit that does not mask shows up in one of the two reads.

The sequencer runs 16 elements, codes 0 to 7 for the solid background
(elements 0 to 7) and then for the checkerboard (elements 8 to 15). Every
memory has a single port, which makes every read and write.

Data backgrounds
----------------

The solid background is D(a) = 0. The checkerboard follows from the
Organization given in the Physical Layout section of the two datasheets. Both
macros have 64-bit words and a column mux of 2, so each row holds two words, and their left and
right sub-arrays are mirrored about the row decoder. The Y-address scrambling
inverts the row address, which reverses the order of the rows but not their
adjacency. The datasheets do not make the arrangement of the bits clear. Their
formula from physical to topological addresses mirrors the bits with d < 12,
which does not fit a 64-bit word. The following arrangement is
therefore taken for both macros, with W = 64 the word width:

* word a lies in row a >> 1,
* within a row, bit d of the even word and bit d of the odd word lie in
  adjacent columns, and these column pairs follow the order of d,
* the bits d < W/2 lie in the left sub-array, which is mirrored, so the odd
  word's column comes first in each pair, and the bits d >= W/2 lie in the
  right sub-array, with the even word's column first.

The checkerboard is then

::

   p(a) = a[1] xor a[0]
   D(a) = { W/2 copies of p(a), W/2 copies of not p(a) }

with p(a) in the upper half of the word and its inverse in the lower half.
Words a and a xor 1 share a row and have opposite p(a). So do words a and a+2,
which share a column in adjacent rows. Every cell therefore differs from its
row and column neighbours. The inverted lower half keeps the pattern
alternating across the mirror, so the two cells beside the row decoder differ
as well.

The tables below show this for row 0 of a macro, which holds words 0
(p = 0) and 1 (p = 1), and for the column of bit 0 of the even words. The
cells are listed from left to right and from row 0 upwards, with rows counted
as a >> 1 (the scrambling reverses their physical order). The last column gives
a background that is only inverted on alternate addresses, 0x5555... at even
addresses and 0xAAAA... at odd ones, for comparison.

.. list-table:: Row 0 of a macro, at the left edge and at the row decoder
   :header-rows: 1
   :widths: 20 16 16 24 24

   * - Place
     - Bit
     - Word
     - Checkerboard
     - Alternate-address background
   * - left edge
     - 0
     - 1
     - 0
     - 0
   * -
     - 0
     - 0
     - 1
     - 1
   * -
     - 1
     - 1
     - 0
     - 1
   * -
     - 1
     - 0
     - 1
     - 0
   * - left of the decoder
     - 30
     - 1
     - 0
     - 0
   * -
     - 30
     - 0
     - 1
     - 1
   * -
     - 31
     - 1
     - 0
     - 1
   * -
     - 31
     - 0
     - 1
     - 0
   * - right of the decoder
     - 32
     - 0
     - 0
     - 1
   * -
     - 32
     - 1
     - 1
     - 0
   * -
     - 33
     - 0
     - 0
     - 0
   * -
     - 33
     - 1
     - 1
     - 1

.. list-table:: Column of bit 0 of the even words in a macro
   :header-rows: 1
   :widths: 16 16 16 24 28

   * - Row
     - Word
     - p(a)
     - Checkerboard
     - Alternate-address background
   * - 0
     - 0
     - 0
     - 1
     - 1
   * - 1
     - 2
     - 1
     - 0
     - 1
   * - 2
     - 4
     - 0
     - 1
     - 1
   * - 3
     - 6
     - 1
     - 0
     - 1

Under the checkerboard every pair of neighbours in both tables differs. Under
the alternate-address background the column reads 1 in every row, so no
vertical neighbours differ, and along the row the pairs between bits 0 and 1,
30 and 31, and 32 and 33 are equal (finding M5 of the design review). The 256-word
macro has 128 rows and the 64-word macro 32, both with the row decoder between
bits 31 and 32.

Compared bits
-------------

Each collar compares exactly the bits that the function reads from its SRAM, in
the wrapper's capture flops, as given by its ``COMPARE_MASK``. The other bits
are written and read like the compared ones but are not checked, and synthesis
removes their capture flops.

.. list-table::
   :header-rows: 1
   :widths: 10 38 22 30

   * - Memory
     - Collar
     - Compared
     - Not compared
   * - LB
     - ``u_mbist_lb`` in ``line_buffer``
     - 55:32, 23:0
     - 63:56, 31:24
   * - CF0
     - ``u_mbist_cf0`` in ``predictor``
     - 63:0
     -
   * - CF1
     - ``u_mbist_cf1`` in ``predictor``
     - 63:0
     -
   * - CF2
     - ``u_mbist_cf2`` in ``predictor``
     - 15:0
     - 63:16
   * - RL0
     - ``u_mbist_rl0`` in ``residual_lines``
     - 61:32, 29:0
     - 63:62, 31:30
   * - RL1
     - ``u_mbist_rl1`` in ``residual_lines``
     - 51:32, 19:0
     - 63:52, 31:20
   * - CS
     - ``u_mbist_cs`` in ``noise_estimator``
     - 52:32, 20:0
     - 63:53, 31:21

The CF rows are for TAPS = 8. For any ``TAPS`` the compared CF bits are the
first TAPS x 18 bits of a coefficient set, counted over CF0, CF1 and CF2 in
turn, and CF2 with its collar exists only for TAPS of 8 or more. At TAPS = 8
the collars compare 334 bits, and 114 bits of the seven words are not
compared.

Test length
-----------

The sequencer starts an element only when every collar has finished the
previous one, so the 256-word macros set the length. The test takes

::

   N = 2 x 18 x 256 + 97 = 9,313

``pix_clk`` cycles from the rising edge of ``mbist_start`` at its pin to the
rise of ``mbist_done``, as the testbench measures it at each grade's period. The
first term counts the operation cycles of the 256-word macros over two
backgrounds, with 18 operations per address for codes 0 to 7. The other 97
cycles are the overhead of the 16 elements (the go pulse, the three-cycle
compare pipeline of each element's last read and the return of the finished
flags), the start synchronizer, the rise detector, the four-cycle entry guard
and the loading of the result. The exit guard follows the rise of
``mbist_done`` and is not counted. The 64-word macros need 2 x 18 x 64 =
2,304 operation cycles and wait for the others between elements. A test takes
0.078 ms at 120 MHz, 0.062 ms at 150 MHz and 0.058 ms at 160 MHz.

The testbench bounds N by its ``mbist_cycle_bound`` setting (29,500 cycles
by default), and its memory test runs set 10,500. It checks that a test is
still running a third of the bound after its start. Its clean memory test run
also offers two frames of pixels during the test, ends them 8,805 cycles
after the rise of ``mbist_start``, and then checks that the test is still
running, so the test must outlast 8,805 cycles. With every memory on a single
port, March C- on the 256-word macros took 7,257 cycles and failed that
check. March C+ takes 9,313 cycles and passes it (run 043).

Not tested
----------

The test leaves these parts of the SRAMs and their paths untested:

* the bits that are not compared (see `Compared bits`_),
* the functional address, data and enable paths into the macros, since only
  the BIST pins are driven (the macro's internal selection of the BIST pins
  is exercised),
* the ``A_DLY`` pins,
* DOUT held through a write with REN low, on which the line memory schedule
  relies (the testbench sees it through the function),
* write-through,
* retention,
* operation faster than the grade's clock (120, 150 or 160 MHz).

Structure
---------

One sequencer, ``mbist_sequencer`` (``u_mbist_sequencer`` in
``reindeer_det``), holds the start synchronizer, the rise detector, the element
loop, the ``busy``, ``held``, ``done`` and fail flops and the flags, and drives
``mbist_done`` and ``mbist_fail``. A central controller would need wide data
and mask buses to seven macros spread over the die. Each SRAM therefore has a
collar beside it, in the unit that holds its wrapper (see `Compared bits`_).
``mbist_collar_1p`` holds the address counter, the background generator, the
comparator with its sticky error flop and the registers at the BIST pins. Its
parameters set the address width (``ADDR_BITS``, 8 or 6) and the compared bits
(``COMPARE_BITS`` and ``COMPARE_MASK``). The sequencer reaches every collar on a few wires driven by its flops and
passed through the unit ports.

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 50

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``mbist_active``
     - 1
     - to collars
     - test window, from which each collar derives its select and
       ``BIST_EN``
   * - ``mbist_go``
     - 1
     - to collars
     - one-cycle pulse that starts the element given by the three signals
       below
   * - ``mbist_element``
     - 3
     - to collars
     - element code (see `Algorithm`_)
   * - ``mbist_checker``
     - 1
     - to collars
     - background, 0 for solid and 1 for checkerboard
   * - ``mbist_finished_<mem>``
     - 1
     - from a collar
     - the collar is idle and its compare pipeline is drained, low from the
       cycle after ``mbist_go`` until then
   * - ``mbist_error_<mem>``
     - 1
     - from a collar
     - sticky error, cleared while ``mbist_active`` is low

Here ``<mem>`` is ``lb``, ``cs``, ``rl0``, ``rl1``, ``cf0``, ``cf1`` or ``cf2``.

The datasheets (Operation Tables) allow no read or write in the cycle before
and after a change of ``BIST_EN``. Each collar registers its select as
``active or en`` and its ``BIST_EN`` as ``active and sel``, so the select is
high from one edge before ``BIST_EN`` rises until one edge after it falls. In
the wrapper the select blocks the functional MEN and opens the capture gate.
The sequencer waits at least four cycles after raising ``mbist_active`` before
its first go, and at least four cycles after the last element has finished
before it lowers ``mbist_active`` (the exit guard), so ``BIST_MEN`` is low at
both ``BIST_EN`` edges too. The address, data, mask and enables at the BIST
pins come from collar flops, and ``BIST_EN`` and ``BIST_MEN`` then pass through
a gate with ``not test_mode``.

A read issued at collar edge k is sampled by the macro at k+1, captured by the
wrapper's capture flop at k+2 and compared at k+3 into the sticky error flop.
Nothing but the capture flop may follow a DOUT (see `SRAM read`_), so the
comparison uses the capture flops. The collar delays the address, a read-valid
bit and the expected polarity, and forms the expected word at the compare.

In the kit's Liberty, ``A_DOUT`` has timing arcs only from ``A_CLK``, and
``BIST_EN`` has no setup or hold check. The wrapper therefore puts
``A_BIST_CLK`` on its clock, the net of ``A_CLK``, so that the ``A_CLK`` arc
times a BIST read. The
paths to every ``BIST_EN`` pin get a one-period ``set_max_delay`` (8.333,
6.667 or 6.25 ns in the three grades),
because without it they would have no endpoint and no check for unconstrained
endpoints would find them (finding M3 of the design review).
Every new flop is a scan flop on the chains of its clock.

Status crossing
---------------

The fabric side of the test is in ``config_sync``. ``busy``, ``done`` and
``held`` cross into ``hclk`` as levels through ``sync_2ff``. The ``hclk`` copy
of the flags is loaded at every ``hclk`` edge with the flags while the
synchronized done is 1 and with 0 while it is 0, and resets to 0. ``ahb_regs``
forms ``MBIST_STATUS`` from these levels, and ``STATUS.MBIST_HOLD`` is the
synchronized ``held``. A second test or a fabric reset therefore never leaves a
stale result (finding M4 of the design review). These are crossing paths like
the others (see `Crossings`_).

The flags change only when ``done`` rises, after a whole test with the
synchronized done low, or at a pixel reset. They are not cleared when
``mbist_start`` falls, because they would then change while the synchronized
done is still high. A pixel reset while ``done`` is high does clear them while
the synchronized done can still be 1, and the interface gives what
``MBIST_STATUS`` reads then (Memory test).

Floorplan
=========

Outline
-------

The outline is a rectangle of aspect ratio 1.5:1 with the long side east-west,
at 54% starting utilization. The utilization counts the synthesized cells, with
every flop at the area of its scan flop, and the macros over the core:

::

   core area = (cell area + macro area) / 0.54
   width     = sqrt(1.5 * core area)
   height    = width / 1.5

The height is rounded to whole rows (3.78 um) and the width to whole sites
(0.48 um). Release 1.0 froze the outline that its trial synthesis gave
(4,040 sites by 342 rows, a die of 1,959.36 x 1,315.44 um), and releases 1.1
to 1.5 kept it. Release 2.0 applies the rule again to its own netlist, with
the smaller line memory macros.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.0
     - Release 2.0
   * - line memory macro (kit LEF)
     - 2P 512x32, 685.49 x 219.77 um = 150,650 um\ :sup:`2`
     - 1P 256x64, 784.48 x 118.78 um = 93,180 um\ :sup:`2`
   * - 1P 64x64 macro (kit LEF)
     - 784.48 x 64.36 um = 50,489 um\ :sup:`2`
     - same
   * - macro area, 4 line memories + 3 x 1P 64x64
     - 754,068 um\ :sup:`2`
     - 524,190 um\ :sup:`2`
   * - cell area with scan flops
     - 602,491 um\ :sup:`2`
     - 644,050 um\ :sup:`2`
   * - core area
     - 2,512,146 um\ :sup:`2`
     - 2,163,407 um\ :sup:`2`
   * - core in whole sites and rows
     - 1,939.20 x 1,292.76 um (4,040 sites, 342 rows)
     - 1,802.88 x 1,202.04 um (3,756 sites, 318 rows)
   * - die
     - 1,959.36 x 1,315.44 um
     - 1,823.04 x 1,224.72 um = 2,232,714 um\ :sup:`2`
   * - starting utilization
     - 54.11%
     - 53.91%

The release 2.0 column is the synthesis netlist of the RTL freeze of release
2.0 (run 043), and the outline was frozen with it: later netlists are placed
in the same core whatever their area, and an RTL change from then on needs a
reason from a report, a review or a failing test. Release 2.1 keeps this
outline with release 2.0's macro places and pins (see `Speed grades`_). The
die adds a margin of 21 sites (10.08 um) on the west and east and three rows
(11.34 um) on the south and north, which keeps the core on whole sites and
rows. There is no power ring. The floorplan step applies the rule to the netlist it is given
and writes the outline to its report, and the pin plan is written for that
outline (see `Pins`_).

Choice of TAPS
--------------

The trial synthesis was run at every value of ``TAPS``. Logic cells are counted
as the sign-off counts them, with buffers and ties aside.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - TAPS
     - Logic cells
     - SRAMs
   * - 6
     - 26,599
     - 6
   * - 7
     - 28,631
     - 6
   * - 8
     - 30,638
     - 7
   * - 9
     - 32,240
     - 7
   * - 10
     - 34,585
     - 7

``TAPS`` is 8. It comes nearest the planned 31,000 cells and keeps the seven
SRAMs of the plan. CF2 is needed only when a set of TAPS x 18 bits exceeds the
128 bits of CF0 and CF1, that is from 8 taps on.

Macros
------

In R0 every SRAM has all its signal pins on its bottom edge, on Metal2. Every
macro keeps R0 or MX, so that its pins face the logic that uses them. Every macro has
a halo of 20 um, in which the rows are cut, so no cell is placed there.

.. list-table::
   :header-rows: 1
   :widths: 10 10 45 35

   * - Macro
     - Orient.
     - Place
     - Pins face
   * - LB
     - MX
     - south-west corner
     - north, the predictor
   * - CF0
     - R0
     - against the north edge, 60 um in from the west edge
     - south, the CF channel
   * - CF1
     - MX
     - 140 um below CF0
     - north, the CF channel
   * - CF2
     - R0
     - back to back with CF1, about 5 um below it
     - south, the predictor
   * - RL1
     - R0
     - east edge, 140 um above RL0
     - south, the RL channel
   * - CS
     - MX
     - east edge, back to back with RL1, about 5 um above it
     - north, the noise estimator
   * - RL0
     - MX
     - south-east corner
     - north, the RL channel

The CF channel holds the capture flops of CF0 and CF1 and lets their nets out
at both ends (finding R8). The CF0 and CF1 pins carry about 286 functional
nets. Of the 140 um between the macros, 100 um remain inside the halos, which
give 238 horizontal tracks on each of Metal3 and Metal5 (0.42 um pitch), 476 in
all. The nets of the western half of the channel leave by its west mouth, so
the CF column stands 60 um in from the west core edge. Trial global routes with
the column 20, 40 and 60 um from the edge overflowed at the mouth by 149, 82
and 3 (run 002). The RL channel is as wide for the same reason. It holds the
capture flops of RL0 and RL1 and the residual window registers.

Data flow from west to east. The predictor sits between LB and CF2 in the west
column, in about 700 um of height between their halos. CS stands on the east
edge above RL1, so that the whole north edge east of the CF column is free for
the AHB-Lite pins, ``ahb_regs``, ``config_sync`` and the CF channel's east
mouth (finding D2). With CS in the north-east corner, as in release 1.5, that
edge would have been 141 um wide. The matched filter sits in the middle, and
the noise estimator, detector and queue in the east above CS, beside the event
pins. A trial global route of the placed design on a stand-in of the release
2.0 netlist found no overflow at the CF channel's east mouth, and its tightest
spot at the north-west corner of CS (run 044). A trial with CS facing down
over a channel of its own above RL1 routed worse. The residual crosses from the predictor to the east half through one
pipeline register.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 45 10 35

   * - Edge
     - Ports
     - Pins
     - Span
   * - west
     - ``pix_clk``, ``pix_rst_n``, ``pix_valid``, ``pix_sol``, ``pix_sof``,
       ``pix_data``
     - 17
     - centred 50 um above LB, at a pitch of 2.52 um (160.0 to 200.3 um)
   * - east
     - ``evt_valid``, ``evt_ready``, ``evt_data``
     - 66
     - centred on the edge above the CS halo, at 3.36 um (764.0 to 982.4 um)
   * - north
     - ``hclk``, ``hresetn`` and every AHB-Lite port
     - 84
     - centred on the edge east of the CF0 halo, at 1.92 um (1,264.3 to
       1,423.7 um)
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``,
       ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - 21
     - spread evenly between the LB and RL0 halos (819.4 to 1,003.7 um)

The spans are for the outline of release 2.0, and ``scripts/pin_plan.py``
(``make pin-plan``) writes the pin list from the floorplan's report, keeping
each pin on its edge and in its order along it. The pixel pins stand beside
their port registers and the clock root, so their input wire is short against
the 65% budget. The event and AHB-Lite pins face the logic that drives them,
with the pitch that their counts allow. Pins are placed on Metal3 on the west
and east edges and on Metal2 on the north and south edges. The south pins are spaced evenly from west to east in this
order: ``scan_in[0]``, ``scan_out[0]`` and so on to ``scan_in[6]``,
``scan_out[6]``, then ``scan_en``, ``test_mode``, ``scan_in[7]``,
``scan_out[7]``. The three memory test pins are placed on the same edge
beside the scan ports. The chains are stitched by location after a first
placement.
The flops of each clock domain are cut into strips of equal count from west to
east, and chain i takes strip i, so that every chain starts and ends near its
own pins.

Signals and clocks are routed on Metal2 to Metal5. Metal1 carries only the
cells' own pins and the followpins.

Spare cells
-----------

Spare gates are placed so that a logic fix found after the base layers are
made can be wired on metal and via layers alone. They stand in 71 clusters on
an even grid over the core, with a pitch of 130 um in both directions. The
grid has 14 columns and 9 rows (1,802.88 / 130 and 1,202.04 / 130, rounded).
A grid point is dropped when its cluster would overlap a macro halo grown by
10 um, or the CF or RL channel. That leaves the rows along each halo to the
capture flops at the macro pins and the channels to their own nets, and drops
55 of the 126 points. On release 1.5's outline, measured as Manhattan distance
from the nearest cluster, half of the standard cells lay within 70 um and 90%
within 123 um, and the farthest, in the middle of the CF channel, about 530 um
away. The distances were not measured on release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - Cell
     - Per cluster
     - Inputs
     - Use
   * - ``sg13g2_inv_2``
     - 2
     - 1
     - inverted bit, or a buffer from two
   * - ``sg13g2_nand2_1``
     - 2
     - 2
     - AND and OR terms with either polarity
   * - ``sg13g2_nor2_1``
     - 2
     - 2
     - as above
   * - ``sg13g2_mux2_1``
     - 1
     - 3
     - select between two values
   * - ``sg13g2_a21oi_1``
     - 1
     - 3
     - a gated term added to a signal
   * - ``sg13g2_a22oi_1``
     - 1
     - 4
     - two products merged
   * - ``sg13g2_tielo``
     - 3
     -
     - ties the 20 inputs, at most 8 loads each

A cluster holds 9 gates and 3 tie cells (103.4 um\ :sup:`2`). The block holds
639 spare gates, 2.1% of the 30,803 logic cells, in 7,341 um\ :sup:`2`
(0.34% of the core). That allows a few fixes of several gates each in any
part of the block for little area. Every input is tied low. The kit's Liberty
limits fanout to 8, hence three tie cells. Spares, tie cells and tie nets are
``dont_touch``, so that repair and the post-route ECO leave them alone.

The clusters are created and fixed after the scan chains are stitched and
before the timing-driven global placement, so that placement works around
them and every cluster keeps its place on the grid. Legalized into the placed
design instead, they moved by up to 27 um (run 012). A spare is named
``spare_<cluster>_<kind><n>`` (``spare_62_inv0``), its tie cells
``spare_<cluster>_tie<n>`` and their nets ``spare_<cluster>_low<n>``. A net
must not share its name with a cell, because the sign-off's netlist reader
refuses the pair. A spare is free while its output is on no net.

No spare flip-flop is placed. The sign-off's logic checks accepted free spare
flops in a trial (run 012), but a plain flop fails the scan items of the
floorplan check (every flop must be a scan flop), and a scan flop outside the
chains would fail its chain count. A ``dont_touch`` flop would also stop the
clock tree builder.

A metal-only change is written as a change file and mapped by
``flow/eco_metal.tcl`` onto the nearest free spare of each named kind, in a
copy of the routed layout. The file names each spare's kind, the pin it must
stand near, its inputs by net, and each functional load pin that moves to its
output. Scan data and scan enable pins are never moved, and the script
refuses them. Only connections and wires change. The change must pass the
sign-off's frozen check against its start (``keep = ["base_layers", "pins",
"outline"]``) and be proved equal to the changed RTL's synthesis.

Release 1.3 is the first such change, on the routed layout of release 1.2.
Its revision reads 0x02 in ``ID[7:0]``, and the live drop count adds no step
while its bit 31 is set (`Event queue`_). Each step bit reaches the adder as
``recent_drops[i] & ~drop_count[31]``, on two inverters and two NOR2 of
cluster 64. ``hrdata[0]`` loses ``sel_id`` through a NAND2 of cluster 54 that
replaces the A21OI where it entered, and ``hrdata[1]`` gains it through an
A21OI of cluster 55 that replaces a NAND2 of its read mux. Six of the 675
spares are used, and 669 are left (148 inverters, 149 NAND2, 148 NOR2,
75 MUX2, 74 A21OI, 75 A22OI). Only the Metal1 to Metal5 and Via1 to Via4
masks change (run 028).

Clock plan
==========

One ``pix_clk`` tree enters on the west edge just above LB. It serves
5,256 flops, 74 clock gates and the seven SRAM clock
pins. Each BIST clock pin shares the net of the functional clock pin (see
`Structure`_), so the tree ends on seven SRAM clock nets. The SRAM clock pins
are fed about 0.6 ns ahead of the register leaves for the hold of the SRAM
inputs (see `SRAM read`_), and the port registers sit near the mean arrival. One ``hclk`` tree from the north edge serves about 940 flops in
the north of the middle column.

``advance`` is the clock-gate enable of every pipeline stage and, through the
wrappers, of the seven SRAM enables. It reaches tens of gates instead of
thousands of flops, and is buffered as a planned tree from the west port
registers.

Every clock gate is a branch point of the tree. Placement leaves a gate near
its enable logic, up to about 660 um from the registers it clocks, so each
gate is moved to the centre of its own clock pins before the tree is built
and held there while the tree is built. The leaves below the gates are then
filled toward the kit's fanout limit, and their buffers are sized for the
clock slew limit instead of the largest cell that fits. The settings are
derived in the table below from the kit's Liberty (slow and typical corners),
the sign-off clock slew limit and the spread of the registers behind each
gate on the release 1.4 placement. The same settings serve ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Setting
     - Value
     - Reason
   * - Sinks per leaf
     - at most 8
     - Liberty's ``default_max_fanout`` of 8, which the sign-off holds on
       clock nets too.
   * - Leaf slew aim
     - 150 ps at the slow corner
     - The sign-off limit is 150 ps at the typical corner. A buffer's output
       slew is 1.54 times slower at the slow corner (231 ps). The largest slew
       of a tree lies 1.22 times over its aim (101.9 ps against 83.6 ps on
       release 1.4), and the fill adds 8.3% of capacitance, about 7% of slew.
       An aim of 150 ps then gives about 127 ps at typical, 15% under the
       limit. A register's clock-pin energy changes by less than 1% between
       19 ps and 174 ps of slew, so the slower edge costs the flops nothing.
   * - Leaf cell
     - ``sg13g2_buf_2``
     - A full leaf is 8 clock pins of 2.75 fF and about 150 um of wire at
       0.145 fF/um, 44 fF in all. ``sg13g2_buf_2`` drives that in 153 ps at
       the slow corner and ``sg13g2_buf_1`` in 288 ps. ``sg13g2_buf_4``
       takes 1.8 times the internal energy of ``sg13g2_buf_2``.
   * - Leaf span
     - 100 um
     - Behind one gate the nearest register lies 9.5 um away (median), and the
       eight nearest registers span 67 um (median) to 88 um (75th
       percentile), counted as half the perimeter of their box. At the aim
       ``sg13g2_buf_2`` can drive 25 fF of wire besides the pins, about
       170 um, which a leaf of 8 sinks reaches at a span of about 110 um.
   * - Tree cells
     - ``sg13g2_buf_1`` to ``sg13g2_buf_16``
     - Buffers only, so that every way from a port to its registers is made of
       the same family of cells.
   * - Skew bound
     - 0.15 ns
     - As in release 1.4.

Leaner leaves alone do not lower the insertion delay, but gates beside their
registers do. Release 1.5 put delay cells between the ``pix_clk`` port and the
root buffer to keep the 2P clock lead, which counts from the register mean,
above its floor. Release 2.0 has no 2P macro, and its SRAMs need only the
0.6 ns lead, which each macro's feed buffer sets from a tap of the free tree.
The delay cells are left out. In trial trees on a stand-in of the release 2.0
netlist the SRAM leads (0.71 to 0.79 ns), the setup and hold slack and the
number of hold buffers were the same with and without them, while the register
mean fell from 2.10 to 1.75 ns (run 044). They had also doubled the static
drop at the west port in release 1.5. The clock report gives the register mean
and the lead of every SRAM clock pin after the tree step and on the final
layout, and fails on a lead under 0.40 ns.

Clock gating
============

A register bank that loads only on a condition is clocked through a clock gate
of its own (``clock_gate``, one ``sg13g2_slgcp_1`` with ``scan_en`` on its SCE
pin) and has no hold multiplexer. The enable of each gate is exactly the
condition on which its bank loads, a synchronous reset term included, so every
flop takes the same value at the same edge as a flop that holds through a
multiplexer. Flops with an asynchronous reset keep it. Each enable is formed
from registers of the gate's own clock that a reset clears, so it is low while
either reset is asserted. In scan shift every gate is open.

The gates of the fresh flags and of the memory test collars are also open
while the pixel reset is asserted. A two-state simulation can start with the
synchronized reset already low, so it sees no falling edge of it, and a flop
behind a closed gate then keeps its start value until the gate first opens.
The fresh flags reset to ones, so from a start of zeros no zone would be fresh
in the first frame, and from a random start the collars would report false
fails.

Unless a row says otherwise, an enable is combinational. A registered enable
would load its bank one edge late. The APPLY bit is seen only in the data phase
of its ``CTRL`` write, so the pending set would load after ``apply_start`` had
copied the old pending set into the hold set, and the new set would be lost.
The next set would load one edge after ``cfg_ready`` rose, and a frame start at
that edge would take the reset values into the frame set. Every enable is timed
as a clock gating check at its gate in every speed grade.

.. list-table::
   :header-rows: 1
   :widths: 24 8 28 22 18

   * - Instance
     - Clock
     - Enable
     - Flops
     - Opens
   * - ``u_config_sync.u_pending_set_gate``
     - ``hclk``
     - ``cmd_apply``, ``sel_ctrl & write_lanes[0] & hwdata[1]``
     - 253, ``pending_set``
     - at a ``CTRL`` write with APPLY set
   * - ``u_config_sync.u_hold_set_gate``
     - ``hclk``
     - ``hold_load``, ``hold_reset | apply_start & apply_pending``
     - 253, ``hold_set``
     - at the start of an apply with an APPLY pending, and once after a fabric
       reset for the reset values
   * - ``u_config_sync.u_snapshot_gate``
     - ``hclk``
     - ``snapshot_load``, ``snapshot_req & snapshot_ack_sync``
     - 96, ``snapshot_event_count``, ``snapshot_drop_count``,
       ``snapshot_frame_count``
     - for one cycle as the synchronized snapshot acknowledge rises
   * - ``u_config_sync.u_zone_data_gate``
     - ``hclk``
     - ``zone_data_load``, ``zone_read_req & zone_read_ack_sync``
     - 18, ``zone_data``
     - for one cycle as the synchronized zone read acknowledge rises
   * - ``u_config_sync.u_zone_sel_hold_gate``
     - ``hclk``
     - ``zone_read_start``
     - 9, ``zone_sel_hold``
     - as a zone read starts
   * - ``u_config_sync.u_next_set_gate``
     - ``pix_clk``
     - ``apply_take``, ``apply_req_sync & ~apply_ack``
     - 254, ``next_set`` and ``cfg_ready``
     - as the pixel side takes an apply request
   * - ``u_config_sync.u_frame_set_gate``
     - ``pix_clk``
     - ``frame_start``, ``advance & port_sof``
     - 253, ``frame_set``
     - as the first pixel of a frame is accepted
   * - ``u_config_sync.u_pix_count_gate``
     - ``pix_clk``
     - ``snapshot_take``, ``snapshot_req_sync & ~snapshot_ack``
     - 96, ``pix_event_count``, ``pix_drop_count``, ``pix_frame_count``
     - as the pixel side takes a snapshot request
   * - ``u_config_sync.u_zone_rd_select_gate``
     - ``pix_clk``
     - ``zone_read_take``, ``zone_read_req_sync & ~zone_read_ack &
       ~zone_rd_req``
     - 9, ``zone_rd_zone``, ``zone_rd_tap``
     - as the pixel side takes a zone read request
   * - ``u_config_sync.u_pix_zone_data_gate``
     - ``pix_clk``
     - ``zone_read_answer``, ``zone_rd_req & zone_rd_ack & zone_read_live &
       zone_read_req_sync``
     - 18, ``pix_zone_data``
     - as the CF read of a zone read that is still requested returns
   * - ``u_ahb_regs.u_detect_en_gate``
     - ``hclk``
     - ``detect_en_write``, ``sel_ctrl & write_lanes[0]``
     - 1, ``detect_en``
     - at a write of ``CTRL`` byte 0
   * - ``u_ahb_regs.u_step_gate``
     - ``hclk``
     - ``step_write``, ``sel_step & write_lanes[0]``
     - 4, ``step``
     - at a write of ``STEP`` byte 0
   * - ``u_ahb_regs.u_thresh_gate``
     - ``hclk``
     - ``thresh_write``, ``sel_thresh & write_lanes[0]``
     - 8, ``thresh``
     - at a write of ``THRESH`` byte 0
   * - ``u_ahb_regs.u_zone_gate``
     - ``hclk``
     - ``zone_write``, ``sel_zone_sel & write_lanes[0]``
     - 5, ``zone``
     - at a write of ``ZONE_SEL`` byte 0
   * - ``u_ahb_regs.u_tap_gate``
     - ``hclk``
     - ``tap_write``, ``sel_zone_sel & write_lanes[1]``
     - 4, ``tap``
     - at a write of ``ZONE_SEL`` byte 1
   * - ``u_ahb_regs.sig_byte[b].u_sig0_gate``, six gates (b from 0 to 5)
     - ``hclk``
     - ``sig0_write``, ``sel_sig0_a & write_lanes[b]`` for b up to 3,
       ``sel_sig0_b & write_lanes[b - 4]`` for b of 4 and 5
     - 8 each, ``sig_byte[b].sig0_value`` (``SIG0`` bits 8b+7 to 8b)
     - at a write of that byte of ``SIG0_A`` or ``SIG0_B``
   * - ``u_ahb_regs.sig_byte[b].u_sig1_gate``, six gates (b from 0 to 5)
     - ``hclk``
     - ``sig1_write``, as ``sig0_write`` with ``sel_sig1_a`` and
       ``sel_sig1_b``
     - 8 each, ``sig_byte[b].sig1_value``
     - at a write of that byte of ``SIG1_A`` or ``SIG1_B``
   * - ``u_ahb_regs.zone_init_tap[k].u_byte0_gate``, TAPS gates
     - ``hclk``
     - ``byte0_write``, ``sel_zone_init[k] & write_lanes[0]``
     - 8 each, ``zone_init_tap[k].byte0`` (``ZONE_INITk`` bits 7:0)
     - at a write of ``ZONE_INITk`` byte 0
   * - ``u_ahb_regs.zone_init_tap[k].u_byte1_gate``, TAPS gates
     - ``hclk``
     - ``byte1_write``, ``sel_zone_init[k] & write_lanes[1]``
     - 8 each, ``zone_init_tap[k].byte1`` (bits 15:8)
     - at a write of ``ZONE_INITk`` byte 1
   * - ``u_ahb_regs.zone_init_tap[k].u_byte2_gate``, TAPS gates
     - ``hclk``
     - ``byte2_write``, ``sel_zone_init[k] & write_lanes[2]``
     - 2 each, ``zone_init_tap[k].byte2`` (bits 17:16)
     - at a write of ``ZONE_INITk`` byte 2
   * - ``u_pixel_input.u_line_gate``
     - ``pix_clk``
     - ``line_load``: ``advance`` and (``port_sof`` or ``port_sol``)
     - 12: ``p1_line``
     - at the first pixel of every line
   * - ``u_pixel_input.u_frame_gate``
     - ``pix_clk``
     - ``frame_start``: ``advance`` and ``port_sof``
     - 25: ``frame_count_lower`` (16), ``p1_frame`` (8), ``frame_carry``
     - at the first pixel of every frame
   * - ``u_pixel_input.u_frame_upper_gate``
     - ``pix_clk``
     - ``frame_upper_load``: ``frame_start`` and ``frame_carry``
     - 16: ``frame_count_upper``
     - at a frame start that carries into the upper half, once in 65,536
       frames
   * - ``u_predictor.u_retiring_gate``
     - ``pix_clk``
     - ``retiring_load``: ``advance`` and (``swap`` or ``hit_retiring``)
     - 144: ``retiring``
     - at every swap-in and at the four updates of the old zone after it
       (5 of 16 pixels)
   * - ``u_predictor.u_retiring_zone_gate``
     - ``pix_clk``
     - ``retiring_zone_load``: ``advance`` and ``swap``
     - 5: ``retiring_zone``
     - at every swap-in (1 of 16 pixels)
   * - ``u_predictor.u_fresh_gate``
     - ``pix_clk``
     - ``fresh_load``: not ``rst_n``, or ``zone_reset``, or ``advance`` and
       ``swap``
     - 32: ``fresh``
     - at every swap-in (1 of 16 pixels), at a zone reset and while the
       pixel reset is asserted
   * - ``u_predictor.u_step_gate``
     - ``pix_clk``
     - ``step_load``: ``advance`` and ``r_live`` and ``r_sof``
     - 4: ``e4_step``
     - when the first pixel of a frame enters E4
   * - ``u_matched_filter.u_signature_gate``
     - ``pix_clk``
     - ``signature_load``: ``advance`` and ``m_live`` and ``m_sof``
     - 96: ``active_sig0``, ``active_sig1``
     - when the first pixel of a frame enters the class sum stage
   * - ``u_detector.u_threshold_gate``
     - ``pix_clk``
     - ``threshold_load``: ``advance`` and ``frame_first`` (``q_live`` and
       ``q_sof``)
     - 9: ``active_thresh``, ``active_det_en``
     - when the first pixel of a frame enters the compare stage
   * - ``u_event_queue.u_event_gate``
     - ``pix_clk``
     - ``recent_transfer``: a transfer in the cycle before
     - 17: ``event_count_lower`` (16), ``event_carry``
     - one cycle after every transfer on the event link
   * - ``u_event_queue.u_event_upper_gate``
     - ``pix_clk``
     - ``event_upper_load``: ``recent_transfer`` and ``event_carry``
     - 16: ``event_count_upper``
     - one cycle after a transfer that carries into the upper half
   * - ``u_event_queue.u_drop_gate``
     - ``pix_clk``
     - ``drop_load``: ``recent_drops`` not 0 and ``drop_count[31]`` low
     - 32: ``drop_count``
     - one cycle after every cycle with a drop, until the count stops

Each half of the frame and event counts has its own gate. The upper half opens
only on the registered carry, so both halves keep their 16-bit adders. The stop
of the drop count is part of its enable, and the register has no hold term.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Layer
     - Direction
     - Use
   * - Metal1
     - horizontal
     - followpins, 0.44 um wide, on every row
   * - Metal5
     - horizontal
     - over each SRAM only, reaching 2 um beyond it, straps 2 um wide with VDD
       and VSS 7.5 um apart (15 um pitch per net), crossing the macro's
       vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
   * - TopMetal1
     - vertical
     - straps 2.2 um wide in VDD and VSS pairs 6.2 um apart, every 75.6 um,
       over the whole core and to the die edge. These are the block's supply
       pins.
   * - TopMetal2
     -
     - left to the chip

The followpins connect to TopMetal1 through via stacks at each crossing. No
Metal5 strap runs over the standard cells, because a strap along the rails
would block the via stacks of the other net. Over the SRAMs the Metal5 straps
connect to the macro pins and to TopMetal1 where they cross. ``VDDARRAY!`` of
every SRAM joins VDD. A 1P macro's ``VDD!`` pins span less than 40 um of its
height and its ``VDDARRAY!`` pins less than 19 um, so the 15 um pitch crosses
both in either orientation. The 1P 256x64 macro has the same pins over its
full height of 118.78 um, and each is crossed by eight straps of each net.
The grid needs no other change for the release 2.0 outline: the same pitch
covers the smaller core, and every VDD and VSS shape of the seven macros is
connected (run 044). The TopMetal1 straps cover about 6% of the layer,
below its 25% minimum density, so the layer needs fill. From release 1.4 the
block draws that fill itself, with its fill of Activ and Metal1 to Metal5,
and leaves only TopMetal2 to the chip (*Reindeer-DET integration notes*,
Fill).

Static drop
-----------

The limit is 3% per rail, taken at 1.08 V (32 mV). The current is a planning
estimate of 100 mW (83 mA at 1.2 V). About 44 mW were the 2P reads and writes
of release 1.5, from the kit datasheets' 47.6 uW/MHz per access at two accesses
per pixel on four macros, and release 2.0's single-port words need about a
quarter less. The CF macros add about 3 mW, and the cells about 55 mW. Power
from the workload's activity replaces this figure at sign-off. The sheet and
via resistances are the kit's (TopMetal1 0.021 ohm per square, 20 ohms per cut
from Via1 to Via4).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Part
     - Drop, worst case (estimate)
   * - followpin between two same-net straps (75.6 um, three times the mean
       current density)
     - below 0.1 mV
   * - via stack from Metal1 to TopMetal1
     - 0.5 mV
   * - Metal5 strap over a line memory macro
     - below 0.1 mV
   * - TopMetal1 strap, 1,300 um, twice the mean share (6.4 mA), fed at both
       ends
     - 10 mV
   * - same, fed at one end only
     - 40 mV

With every strap fed from TopMetal2 at both ends, the block's drop is about
11 mV, within the limit. A strap fed at one end only exceeds the limit alone,
so the chip must feed every strap at both ends or more often. The chip's own
drop adds to this and is shared out at the chip level. The whole sign-off of
run 005 measured 82.7 mW on the workload and a static drop of 0.0755% (0.9
mV), with every strap taken as fed along its whole length.

SRAM power
----------

Every macro draws nearly all of its power at the rising edge of its clock pin,
by an energy that the typical Liberty gives for each state of MEN, WEN and REN
at that edge. The workload (37,888 pixels in 39,924 ``pix_clk`` cycles at 120
MHz) gives the counts and energies below. A 2P line memory reads on port A and
writes on port B at each pixel, and a 1P line memory makes half a read and half
a write. While a memory is deselected its wrapper holds WEN or REN high, so the
clock still costs the small energy of that state, not the zero of MEN, WEN and
REN all low. Leakage is below 0.4 uW per macro.

.. list-table::
   :header-rows: 1
   :widths: 8 20 20 13 13 13 13

   * - Memory
     - Reads, writes, deselected edges per pixel, 1.5
     - Same, 2.0
     - mW, 1.5, 120 MHz
     - mW, 2.0, 120 MHz
     - mW, 1.5, 150 MHz
     - mW, 2.0, 150 MHz
   * - LB
     - 1.00, 1.00, 0.11
     - 0.50, 0.50, 0.05
     - 8.92
     - 6.44
     - 11.14
     - 8.04
   * - RL0
     - 1.00, 1.00, 0.11
     - 0.50, 0.50, 0.05
     - 8.92
     - 6.44
     - 11.14
     - 8.04
   * - RL1
     - 1.00, 1.00, 0.11
     - 0.50, 0.50, 0.05
     - 8.92
     - 6.44
     - 11.14
     - 8.04
   * - CS
     - 1.00, 1.00, 0.11
     - 0.50, 0.50, 0.05
     - 8.92
     - 6.44
     - 11.14
     - 8.04
   * - CF0
     - 0.06, 0.06, 0.93
     - 0.06, 0.06, 0.93
     - 0.66
     - 0.66
     - 0.83
     - 0.83
   * - CF1
     - 0.06, 0.06, 0.93
     - 0.06, 0.06, 0.93
     - 0.66
     - 0.66
     - 0.83
     - 0.83
   * - CF2
     - 0.06, 0.06, 0.93
     - 0.06, 0.06, 0.93
     - 0.66
     - 0.66
     - 0.83
     - 0.83
   * - All
     -
     -
     - 37.68
     - 27.75
     - 47.04
     - 34.64

The deselected edges of a 2P memory are those of both ports. The power
columns hold the clock edges and leakage only. The energies are those of the
clock pin at one edge, in pJ:

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Macro
     - Read
     - Write
     - Deselected
   * - 2P 512x32
     - 36.01
     - 42.32
     - 0.32 on port A (REN held high), 0.54 on port B (WEN held high)
   * - 1P 256x64
     - 49.63
     - 63.44
     - 0.53 with WEN high, 0.31 with REN high
   * - 1P 64x64
     - 39.05
     - 50.50
     - 0.25 (REN held high)

The counted saving of the four line memories is 9.93 mW at 120 MHz and 12.40 mW
at 150 MHz, as the estimate from the access energies gave, so none of its terms
was wrong by more than 0.01 mW. The sign-off measured 13.53 and 16.89 mW (run
045) because its power check weights each state of the clock pin by the product
of the MEN, WEN and REN duties, as if they were independent. That is exact for
release 1.5, whose WEN and REN are tied, but in release 2.0 REN is the
complement of WEN. About a quarter of the edges is then charged at the 72.56 pJ
of WEN and REN both high and a quarter at the zero of both low, neither of
which occurs, so each 2.0 line memory is read at 44.4 pJ per edge in place of
53.7 pJ. This takes 4.54 mW (5.67 mW at 150 MHz) off the sign-off's release 2.0
figure, and 0.94 mW (1.18 mW) more internal power on the address and data pins
of the 64-bit ports, which the estimate left out, gives some of it back. The
same weighting puts every CF macro 0.09 mW low in both releases. On the counted
clock energy the release 2.0 SRAM group is about 29.2 mW at 120 MHz and 36.5 mW
at 150 MHz, against the 24.43 and 30.50 mW of the sign-off, and the workload
draws 65.33 mW and 81.46 mW (``make sram-power-account``).

Power goals
-----------

Each grade's sign-off configuration sets a goal for the workload's power at
the typical corner. The goal holds for the sign-off's power check and for the
power with the SRAM clock energy counted as above (``make sram-power-check``).
It is a goal of the configuration, not a limit of this specification.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Grade
     - Goal
     - Derivation
   * - 120 MHz
     - 68.0 mW
     - the goal of release 2.0
   * - 150 MHz
     - 85.0 mW
     - 68.0 mW x 150/120
   * - 160 MHz
     - 90.6 mW
     - 68.0 mW x 160/120 = 90.67 mW, rounded down

The power of one layout grows about in step with the clock, so the goals of the
faster grades are the 120 MHz goal scaled to their clock and rounded down. No
grade's goal is then looser than another's. A 160 MHz goal of 91.0 mW would
have passed a closure that adds 3.8 mW at 160 MHz, which reads 68.2 mW at
120 MHz (finding G3 of the design review).

The power that the 160 MHz closure adds is bounded by the 120 MHz goal. On the
release 2.0 layout the counted workload power is 2.67 mW under the 120 MHz
goal and 3.54 mW under the 150 MHz goal (65.33 and 81.46 mW, run 046). The
closure may therefore add about 2.6 mW of counted power at 120 MHz, which is
about 3.5 mW at 160 MHz.

Timing budgets
==============

The target for every path is 8.333 ns at the slow corner with the 5% derate and
0.25 ns uncertainty, with about 1 ns left for wires, 6.667 ns with 0.2 ns in
the 150 MHz grade and 6.25 ns with 0.1875 ns in the 160 MHz grade. The figures
below are estimates from the kit's Liberty files and datasheets.

SRAM read
---------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Item
     - 1P 256x64, 120 MHz
     - 1P 64x64, 120 MHz
     - both, 150 MHz
     - both, 160 MHz
   * - period
     - 8.333
     - 8.333
     - 6.667
     - 6.25
   * - SRAM clock ahead of the register leaves
     - +0.60
     - +0.60
     - +0.60
     - +0.60
   * - setup uncertainty
     - -0.25
     - -0.25
     - -0.20
     - -0.19
   * - capture flop setup
     - -0.32
     - -0.32
     - -0.32
     - -0.32
   * - clock to DOUT, slow corner
     - 5.20
     - 5.20
     - 5.20
     - 5.20
   * - clock to DOUT with 5% derate
     - -5.46
     - -5.46
     - -5.46
     - -5.46
   * - one multiplexer after DOUT
     -
     - -0.25
     -
     -
   * - wire from DOUT to the capture flop
     - -0.10
     - -0.10
     - -0.10
     - -0.10
   * - slack (ns)
     - 2.8
     - 2.5
     - 1.2
     - 0.78

Both macros have the same slow-corner clock-to-DOUT table, 5.15 to 5.46 ns
over its slews and loads; 5.20 ns is the value at a 0.11 ns clock slew and a
5 fF load, and 5.46 ns its largest. Nothing but the capture flop follows a
DOUT at 150 and 160 MHz. A 1P 64x64 DOUT may go through one multiplexer at
120 MHz. A BIST read is timed by the same arc (see `Structure`_) and has the
same budget.

At 6.25 ns the read keeps about 0.78 ns. Taken with the table's largest entry
(5.73 ns with the derate), or with on-chip variation on the clock paths to the
macro and the capture flop, it keeps about 0.5 ns. The kit's 1P Liberty gives
a minimum pulse width of 0.4 ns on the clock pins and no minimum period, so the
macros set no bound of their own at 6.25 ns.

The read itself needs no lead: without one it keeps 2.2 ns at 120 MHz,
0.6 ns at 150 MHz and 0.18 ns at 160 MHz. The lead is for the SRAM inputs,
whose hold requirement reaches 1.38 ns at the slow corner (``A_ADDR``) and
0.91 ns at ``A_MEN`` and ``A_WEN``, against register launches that reach the
pins about 0.8 ns after the register clock. Without a lead the hold at the
slow corner was about -0.6 ns at every SRAM's inputs in a trial tree on a
stand-in of the release 2.0 netlist, and the 0.6 ns lead takes that up
without hold buffers on hundreds of inputs (run 044). The lead is measured
from the register mean. The CF clocks cannot lead further, because an earlier
CF clock would take the small margin of CF2 ``A_MEN``, and the zone read-back
captures the CF word before its tap select (finding S2). Release 1.2 to 1.5
led the 2P clock pins by 1.0 ns at 150 MHz (finding S1), which no macro of
release 2.0 needs.

Advance enable
--------------

The SRAM enable is the tightest endpoint of ``advance``, because its clock pin
is 0.6 ns early.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Item
     - ns
   * - period
     - 8.333
   * - SRAM clock ahead of the register leaves
     - -0.60
   * - setup uncertainty
     - -0.25
   * - ``A_MEN`` setup, 1P slow corner
     - -0.85
   * - ``pix_valid`` port register, clock to Q
     - -0.45
   * - remaining, after the 5% derate
     - 5.9

The enable is estimated to need about 2.4 ns to reach the farthest SRAM (CS,
about 2.2 mm from the west port registers). At 6.25 ns with 0.1875 ns of
uncertainty the same sum leaves about 4.0 ns. The clock gates have more room,
because their setup is to their own clock pin, which is ahead of the leaves by
the gate delay.

Ports
-----

Port budgets count from the mean clock arrival at the registers. Every pixel and
event-link port has its own register at the pin with no logic between, except
``evt_ready``, which may drive the queue's pop decision.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - Interface
     - Input delay
     - Output delay
     - Left inside the block
   * - pixel inputs (65% of 8.333 ns)
     - 5.417 ns
     -
     - 2.9 ns, about 2.3 ns for the wire after uncertainty and setup
   * - event link
     - 3.75 ns
     - 3.75 ns
     - 4.3 ns after uncertainty, for ``evt_ready`` to the pop decision and for
       clock to Q plus wire on the outputs
   * - AHB-Lite, ``hresetn`` included
     - 8 ns
     - 8 ns
     - 11.4 ns after uncertainty, for the address-phase decode from the pins and
       for the ``hrdata`` multiplexer
   * - memory test outputs ``mbist_done``, ``mbist_fail``
     -
     - 3.75 ns
     - 4.3 ns after uncertainty, for clock to Q plus wire

The AHB-Lite budget leaves room to decode the address phase from the pins into
registered selects, write ``hwdata`` straight into the selected register at the
end of the data phase, and drive ``hrdata`` from a data-phase multiplexer of the
registers. A read in the transfer after a write therefore returns the new value
with no wait state (finding R4).

``mbist_start`` is asynchronous and only enters a synchronizer, as
``pix_rst_n`` only enters ``reset_sync``. Both have their wire bounded to one
``pix_clk`` period and no hold check, because no clock launches them.

Closure at 160 MHz
------------------

Release 2.0 was closed at 6.667 ns, where its worst path is the predictor's E0
to E1 stage at +0.409 ns (run 046). At 6.25 ns the period is 0.417 ns shorter
and the setup uncertainty 0.0125 ns smaller, so on the release 2.0 layout that
path lands near +0.005 ns before any repair. The SRAM reads still pass with
room (`SRAM read`_), and the port budgets and one-period bounds shrink with
the period. The closure therefore works mainly on the predictor loop, and it must
keep the SRAM clock leads, which take up the hold of the SRAM inputs.

The closure uses these means in order, and turns to the next only for the
paths that the earlier ones leave failing:

#. A placement region or bound that keeps the predictor loop's cells between
   LB and the CF column. A region is judged against the aim of the clock tree
   step, which places every 1P clock pin 0.69 ns ahead of the register mean in
   its own estimate, and not against the 0.40 ns floor of the clock report
   (finding G1 of the design review). With a region every SRAM lead must stay
   at least 0.64 ns, the register mean must not fall below release 2.0's at
   the same step, and no CF clock may arrive earlier than in release 2.0. The
   hold buffers at the SRAM inputs are counted against release 2.0's.
#. Repair targets at 6.25 ns that keep release 2.0's margin over the cost of
   the fill.
#. Useful skew, only at a register whose paths on both sides can give and
   take slack. Round the predictor loop, skew only moves slack from one stage
   to the next, so it is used there only while the sum of the stage slacks
   over the loop's round trip stays positive.
#. Sizing and buffering.
#. An RTL change, only for a path that the first four leave failing. It must
   add no cycle to the adaptation loop, whose five stages give the adaptation
   distance (`Adaptation distance`_).

The power that the closure adds is bounded under `Power goals`_.

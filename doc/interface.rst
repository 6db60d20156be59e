=====================
JAMBU-TXSEG interface
=====================

1 Overview
==========

JAMBU-TXSEG takes message descriptors from the host, reads the messages from
host memory in 256-byte segments, and sends them in the fabric slots that its
calendar assigns, on four 64-bit lanes with forwarded clocks. Acknowledgments
from the receive path come back to it, and it returns one completion for every
message. The host loads the calendar and reads status over AHB-Lite.

Ports other than the AHB-Lite slave and the lanes are clocked by clk_core. A
valid and ready pair transfers one word at every rising clock edge at which
both are high. A sender that has asserted valid keeps valid and its data
unchanged until the transfer. The block keeps this rule on rdreq and cpl and
requires it on desc and ack, and its ready outputs never depend on a valid
input of the same cycle. The response port has no ready, so a beat is taken in
every cycle in which rdrsp_valid is high.

2 Ports
=======

Port budgets are the share of the clock period taken outside the block. The
lane pins are held to a window around their forwarded clock instead.

2.1 Host read interface
-----------------------

The host read ports are on the west edge. Their budgets are 65% of the
clk_core period (577.8 ps), because the host interface sits across the die
behind its own repeaters.

===========  =========  =====  ========  ================
Port         Direction  Width  Clock     Budget
===========  =========  =====  ========  ================
rdreq_valid  out        1      clk_core  output delay 65%
rdreq_ready  in         1      clk_core  input delay 65%
rdreq_data   out        64     clk_core  output delay 65%
rdrsp_valid  in         1      clk_core  input delay 65%
rdrsp_data   in         512    clk_core  input delay 65%
rdrsp_tag    in         6      clk_core  input delay 65%
rdrsp_last   in         1      clk_core  input delay 65%
===========  =========  =====  ========  ================

2.2 Descriptors, acknowledgments and completions
------------------------------------------------

These ports and the core clock and reset are on the north edge. A budget of 45%
is 400.0 ps, and 40% is 355.6 ps.

==========  =========  =====  ============  =================
Port        Direction  Width  Clock         Budget
==========  =========  =====  ============  =================
clk_core    in         1                    period 888.889 ps
rst_core_n  in         1      asynchronous  active low
desc_valid  in         1      clk_core      input delay 45%
desc_ready  out        1      clk_core      output delay 45%
desc_data   in         128    clk_core      input delay 45%
ack_valid   in         1      clk_core      input delay 40%
ack_ready   out        1      clk_core      output delay 40%
ack_data    in         32     clk_core      input delay 40%
cpl_valid   out        1      clk_core      output delay 40%
cpl_ready   in         1      clk_core      input delay 40%
cpl_data    out        64     clk_core      output delay 40%
==========  =========  =====  ============  =================

2.3 AHB-Lite
------------

The AHB-Lite slave is on the north edge. Its budgets are 50% of the hclk period
(1250 ps). hresp is one bit (0 OKAY, 1 ERROR).

=========  =========  =====  ============  ========================
Port       Direction  Width  Clock         Budget
=========  =========  =====  ============  ========================
hclk       in         1                    period 2500 ps
hresetn    in         1      asynchronous  active low
hsel       in         1      hclk          input delay 50%
haddr      in         12     hclk          input delay 50%
htrans     in         2      hclk          input delay 50%
hwrite     in         1      hclk          input delay 50%
hsize      in         3      hclk          input delay 50%
hburst     in         3      hclk          input delay 50%, ignored
hprot      in         4      hclk          input delay 50%, ignored
hmastlock  in         1      hclk          input delay 50%, ignored
hwdata     in         32     hclk          input delay 50%
hready     in         1      hclk          input delay 50%
hreadyout  out        1      hclk          output delay 50%
hresp      out        1      hclk          output delay 50%
hrdata     out        32     hclk          output delay 50%
=========  =========  =====  ============  ========================

2.4 Lanes
---------

The lane ports are on the east edge. The slot_sync budget of 45% is 542.1 ps.
Lane i carries tx_data<i>, tx_valid[i] and tx_fclk[i]. Each data and valid pin
switches within ±30 ps of its lane's tx_fclk edge at the pins, on both edges,
at the slow and fast corners.

===========  =========  =======  ============  =================================
Port         Direction  Width    Clock         Budget
===========  =========  =======  ============  =================================
tx_clk       in         1                      period 1204.703 ps
tx_rst_n     in         1        asynchronous  active low
slot_sync    in         1        tx_clk        input delay 45%
tx_data0..3  out        64 each  tx_fclk<i>    ±30 ps of the lane's tx_fclk edge
tx_valid     out        4        tx_fclk<i>    ±30 ps of the lane's tx_fclk edge
tx_fclk      out        4        tx_clk / 2    lane-to-lane skew at most 120 ps
===========  =========  =======  ============  =================================

2.5 Test
--------

The test ports are on the south edge. scan_en and test_mode are held low in
operation, and both are high in the shift mode, in which every clock runs at
5 ns.

=========  =========  =====  ============  ================================
Port       Direction  Width  Clock         Budget
=========  =========  =====  ============  ================================
scan_en    in         1      static        0 in operation, 1 while shifting
test_mode  in         1      static        0 in operation, 1 while shifting
scan_in    in         8      shift clocks  input delay 50% of 5 ns
scan_out   out        8      shift clocks  output delay 50% of 5 ns
=========  =========  =====  ============  ================================

3 Formats
=========

3.1 Descriptor
--------------

A descriptor on desc_data has the fields below. Fields marked zero must be zero
and are ignored.

=======  ===========  =====================================================
Bits     Field        Meaning
=======  ===========  =====================================================
15:0     id           message ID
21:16    destination  0 to DESTINATIONS-1
31:22                 zero
47:32    length_m1    length in bytes minus one (1 to 65,536 bytes)
63:48                 zero
119:64   address      host byte address, 64-byte aligned (bits 5:0 ignored)
127:120               zero
=======  ===========  =====================================================

3.2 Read request
----------------

A read request on rdreq_data has the fields below. Segment k of a message
covers message bytes 256k to 256k+255 and is read from the descriptor's address
plus 256k. The last segment may be short, with bytes = length - 256k and
beats = ceil(bytes / 64).

=====  ========  =====================================================================
Bits   Field     Meaning
=====  ========  =====================================================================
55:0   address   host byte address of the segment, 64-byte aligned (bits 5:0 zero)
57:56  beats_m1  beats minus one (1 to 4 beats of 64 bytes)
63:58  tag       {frame[3:0], segment[1:0]}, the segment's place in the payload buffer
=====  ========  =====================================================================

3.3 Read response
-----------------

A response beat uses the ports below. A read of n beats returns exactly n
beats in order, the last with rdrsp_last high.

===========  =====================================================================
Port         Meaning
===========  =====================================================================
rdrsp_valid  a beat is present in this cycle
rdrsp_data   64 bytes, byte j in bits 8j+7:8j, beat b carrying bytes 64b to 64b+63
             of the read
rdrsp_tag    the tag of the read
rdrsp_last   the last beat of the read
===========  =====================================================================

3.4 Acknowledgment
------------------

An acknowledgment on ack_data has the fields below.

=====  =======  ================================================
Bits   Field    Meaning
=====  =======  ================================================
7:0    segment  highest segment of the message received in order
15:8   index    tracker index, from the header
31:16  id       message ID
=====  =======  ================================================

3.5 Completion
--------------

A completion on cpl_data has the fields below.

=====  ===========  ==========================
Bits   Field        Meaning
=====  ===========  ==========================
15:0   id           message ID
21:16  destination  destination of the message
23:22               zero
39:24  length_m1    length in bytes minus one
40     status       0 OK, 1 ABORTED
47:41               zero
55:48  index        tracker index
63:56               zero
=====  ===========  ==========================

3.6 Calendar entry
------------------

The calendar holds 1,024 slot entries of 8 bits, with the fields below. Slot s
uses entry (s mod 1024), which is byte (s mod 4) of word (s mod 1024)/4. An
entry whose destination is DESTINATIONS or more leaves its slot empty.

====  ===========  ===============================================================
Bits  Field        Meaning
====  ===========  ===============================================================
5:0   destination  destination of the slot
6                  zero
7     valid        1 when the slot belongs to the destination, 0 for an empty slot
====  ===========  ===============================================================

4 Slots
=======

4.1 Slot layout
---------------

A slot is 36 words on consecutive tx_clk cycles, laid out as below. A stream
word is 256 bits, of which lane i carries bits 64i+63:64i on tx_data<i>. The
four tx_valid bits are always equal.

=======  ========  ====================================
Word     tx_valid  Content
=======  ========  ====================================
0        1         header
1 to 32  1         segment s, word w in word 1 + 8s + w
33       1         trailer
34, 35   0         guard, data zero
=======  ========  ====================================

Word w of a segment is half w mod 2 of beat w/2 of its read, so beat bits
255:0 form word 2b and beat bits 511:256 form word 2b+1. Bytes beyond a
segment's byte count, and every word of an absent segment, are sent as zeros.
An empty slot has tx_valid low and data zero on all 36 words, and so do the
words between slots when slot_sync comes later than 36 cycles after the last.

4.2 Header and trailer
----------------------

In the header word, lane i describes segment i with the fields below. An
absent segment's header lane is all zero.

=====  ===========  ==============================================
Bits   Field        Meaning
=====  ===========  ==============================================
15:0   id           message ID
23:16  index        tracker index
31:24  segment      segment number within the message
40:32  bytes        bytes of the segment, 1 to 256
41     last         the last segment of its message
47:42  destination  destination
63:48  slot         slot number, the low 16 bits of the slot count
=====  ===========  ==============================================

In the trailer word, lane i carries the CRC of segment i, as below.

=====  =====  ===================
Bits   Field  Meaning
=====  =====  ===================
31:0   crc    CRC-32 of segment i
63:32         zero
=====  =====  ===================

The CRC is CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over the 256 bytes sent for the
segment, in order, zeros included. Byte j of a stream word is bits 8j+7:8j,
and word 0 byte 0 comes first. An absent segment's CRC is that of 256 zero
bytes, 0x0D968558.

4.3 Slot timing
---------------

slot_sync is high for one tx_clk cycle per slot, and its pulses are at least 36
tx_clk cycles apart. If slot_sync is high at tx_clk edge n, the header is at
the pins from edge n + L and the other 35 words follow on the next edges. L is
at most 4 tx_clk cycles (planned 3).

4.4 Slot numbering and the build window
---------------------------------------

The transmitter counts slots started. The first slot_sync pulse after the tx
domain leaves reset starts slot 0, and the header carries the low 16 bits of
the count. The core keeps a copy of the count, S\ :sub:`started`, and builds
frame p only while its lead p - S\ :sub:`started` + 1 is at least 14 and at
most 16. A slot whose calendar entry is not valid, whose destination has no
message waiting, or that finds no free payload frame within its lead gets no
frame and leaves empty.

Note that when building starts, the next 13 slots leave empty, because their
leads are already below 14. After a tx reset these are slots 0 to 12, and the
first slot that can carry data is slot 13. After a core reset, or when ENABLE
is set, they are the 13 slots that start first. In the same way, a
destination whose first descriptor arrives late gets no frame for its slots
with a lead below 14.

5 Registers
===========

5.1 Register map
----------------

The registers are listed below by byte address on haddr[11:0].

===========  ==================  ====================  =====  ================================================
Address      Name                Access                Reset  Content
===========  ==================  ====================  =====  ================================================
0x000-0x3FC  CALENDAR[0..255]    RW, byte, half, word  kept   four slot entries a word, slot 4n+k in byte k of
                                                              CALENDAR[n]
0x400        CONTROL             RW, word              0      [0] ENABLE
0x404        STATUS              RO, word                     [0] TX_RESET, [14:8] DESTINATIONS, [24:16] FREE_ENTRIES
0x408        ABORT               WO, word                     [31:16] ID, [7:0] INDEX, reads as zero
0x40C        FRAMES_SENT         RO, word              0      frames whose trailer left the pins
0x410        FRAMES_DROPPED      RO, word              0      frames dropped by the core, never staged
0x414        FRAMES_DISCARDED    RO, word              0      staged frames that were not sent
0x418        MESSAGES_ABORTED    RO, word              0      ABORTED completions taken by the host
0x41C        MESSAGES_COMPLETED  RO, word              0      OK completions taken by the host
===========  ==================  ====================  =====  ================================================

The fields of CONTROL, STATUS and ABORT are listed below.

========  =====  ============  ======================================================
Register  Bits   Field         Meaning
========  =====  ============  ======================================================
CONTROL   0      ENABLE        1: the timeline builds frames. 0: it builds none
CONTROL   31:1                 zero
STATUS    0      TX_RESET      1 while the tx domain is in reset, as seen in clk_core
STATUS    7:1                  zero
STATUS    14:8   DESTINATIONS  number of destinations of this build (40), constant
STATUS    15                   zero
STATUS    24:16  FREE_ENTRIES  free tracker entries, 0 to 256
STATUS    31:25                zero
ABORT     7:0    INDEX         tracker index of the message to abort
ABORT     15:8                 ignored
ABORT     31:16  ID            message ID of the message to abort
========  =====  ============  ======================================================

5.2 Access rules
----------------

An access that the slave accepts crosses to clk_core and has wait states
(hreadyout low) until the core answers. The calendar takes byte, halfword and
word accesses, naturally aligned. The registers from 0x400 take word accesses
only. A write to a read-only register is ignored and answered OKAY.

Every refused access is answered ERROR, with the two-cycle AHB error response.
The slave refuses the accesses listed below.

- An address above 0x41C, or an hsize above a word. These are refused in the
  hclk domain and never reach the core.
- A byte or halfword access to an address from 0x400, and a misaligned access.
- Every access while the core domain is in reset.

IDLE and BUSY transfers get a zero-wait OKAY. hburst, hprot and hmastlock are
ignored, and each beat of a burst is taken as a single transfer.

The counters are 32 bits wide, clear on rst_core_n and wrap. A frame counts as
sent when its trailer has left the pins, unless a tx reset voids it first
(section 9.1). Once every frame that was built with a segment has been
decided, FRAMES_SENT + FRAMES_DROPPED + FRAMES_DISCARDED equals the number of
such frames since rst_core_n.

The calendar is not cleared by any reset and holds no defined content after
power-up. The host must write every calendar word before it sets ENABLE.

6 Operation
===========

6.1 Descriptors
---------------

The block holds one descriptor at a time, and desc_ready is low while it
holds one. It takes the held descriptor when its destination has fewer than
four messages that are not yet fully cut and a tracker entry is free. A
descriptor for a destination with four such messages therefore holds the port
until that destination's head message has been cut. A descriptor whose
destination is DESTINATIONS or more takes a tracker entry and completes at once
as ABORTED, with no read.

A message ID is not reused, for any destination, while an acknowledgment for
it can still arrive, and this holds across rst_core_n. Two destinations may
carry the same ID one after the other within that rule.

6.2 Segments and reads
----------------------

The messages of a destination are cut in the order their descriptors were
taken. Frames are built one at a time in slot order. Frame p holds up to four
segments of its slot's destination, in cutting order, and may hold segments of
several messages. A frame goes on with the next message of its ring until it
holds four segments. It holds fewer only when the ring holds no further
message as its current one is fully cut or aborted, so a descriptor taken
while the frame is being cut may join it or wait for the next frame.

Each segment is one read of 1 to 4 beats, tagged with its place in the payload
buffer. The k segments of a frame take places and lanes 0 to k-1, and reads
leave in the order they are cut, so the reads of a frame leave together and in
cutting order. Responses may return in any order between tags, and the beats
of one tag return in order.

With ENABLE low the timeline builds no frame. Frames that are already built go
on to their outcome.

6.3 Frame outcomes
------------------

Every frame that holds a segment is decided exactly once, with one of the
outcomes below.

- Sent. The frame reached staging and its trailer left the pins.
- Dropped. A read of the frame was still outstanding at its read deadline,
  29 clk_core cycles after the core saw slot f-3 start, f being the frame's
  own slot, or slot f started before the frame's move began (section 7.3).
  The frame never reaches staging.
- Discarded. The frame reached staging but was not sent. Its move ended after
  the transmitter's read-ahead point, or a tx reset voided it.

A dropped or discarded frame aborts every message with a segment in it. The
cursor stops cutting an aborted message and frees its ring entry. A dropped
frame is reported, and its messages aborted, only once every read of it has
returned. Until then its messages are not yet aborted, and their cursors can
cut a few more segments into later frames, which go on to their own outcomes.

6.4 Acknowledgments
-------------------

Acknowledgments are cumulative. An acknowledgment acts only when its index
names a live tracker entry that holds its message ID, and its segment is above
the highest segment already acknowledged and not above the highest segment
sent for that message. A stale, lower or equal acknowledgment, one for an
index or ID that does not match, and one beyond the highest segment sent change
nothing. ack_ready may be low while the tracker is busy.

An acknowledgment presented 32 or more clk_core cycles after its segment's
trailer has left the pins always counts. One presented earlier can find its
segment beyond the highest sent and change nothing. The receive path's round
trip through the fabric is far longer. The tracker takes an acknowledgment
only while no frame outcome is held or queued for it, and a frame's outcome
is in the decision queue within 6.4 cycles of its trailer (the first two
steps below and the cycle of the push), so the acknowledgment never overtakes
it.

The tracker records a sent segment within 23.4 cycles of the trailer, unless
the outcomes of dropped frames are reported just ahead of it.

The tracker SRAM port takes one access a cycle, and each update's write-back
takes it two cycles after the update's read. Frame outcomes take turns with
cuts, free-list links and initializations. An outcome is granted first unless
the last of these granted was an outcome and one of the others is waiting, so
at most one other update falls between two outcomes. The outcome holding
register takes the next segment only in the cycle after a grant, so the
segments of a frame are granted at best every 3 cycles, and every 4 cycles
when another update takes the cycle in between. The figure is the sum of the
steps below for the last of four segments, in clk_core cycles.

===============================================================  ======
Step                                                             Cycles
===============================================================  ======
Finished count steps, one tx_clk cycle after the trailer leaves  1.4
Crossing path, two synchronizer flops and the core's copy        4
Decision queue to the outcome holding register                   2
First segment, behind two write-backs and one other update       3
Three further segments                                           12
Read of the update at the end of its grant cycle                 1
Total                                                            23.4
===============================================================  ======

The outcomes of dropped frames are reported when their last read returns and
take the same path. Up to nine of their segments can be ahead of a sent
frame's first, one in the holding register and two frames in the decision
queue, and each adds up to 4 cycles, so a sent segment behind them is
recorded within 60 cycles. Acknowledgments wait for it. Frames are dropped
only by a host beyond the bound (section 7.3) or a tx reset (section 9.1).

6.5 Completions
---------------

A message completes OK when every segment has been cut and the in-order
acknowledgment has reached its last segment. An aborted message completes
ABORTED once no read, payload frame or staging frame still holds one of its
segments. Each accepted descriptor gets exactly one completion, unless
rst_core_n intervenes.

Completions leave in the order in which messages finish, and the order between
messages is free. A finished message's completion enters a queue of four
completions behind cpl_data, and its tracker entry returns to the free pool in
the same cycle. An acknowledgment, an ABORT or the initialization of an invalid
destination that can finish a message waits while the queue is full. Frame
outcomes, sent or not, and the initialization of a valid destination never wait
for room. A not-sent outcome that would finish its message while the queue is
full is taken all the same, and the message finishes through a second look once
room opens. Any number of messages can wait for their second look. While one
waits and the queue has room, the tracker reads its used entries in index
order, one in each cycle that no other update takes, and a waiting message
finishes when this walk reaches its entry. The initialization of an entry
clears any request left in it from before rst_core_n or from the SRAM's
power-up content, and such a request is never counted as waiting. During back-pressure on cpl_ready at
most five completions wait, and entries are freed only as completions leave.
After rst_core_n the free pool hands out entries 0 to 255 in order, and after
that in the order in which they were freed.

6.6 ABORT register
------------------

A write to ABORT aborts the message in tracker entry INDEX, through the same
path as a dropped frame, if the entry is live, holds message ID and the
message is fully cut. It is ignored otherwise, and in particular for a message
that is still being cut. The write is answered OKAY in either case, once the
tracker holds the ABORT. While an earlier ABORT waits for room in the
completion queue (section 6.5), a further write to ABORT is held in its data
phase, with hreadyout low, until that room opens. An aborted message
completes ABORTED as soon as no read, payload frame or staging frame holds one
of its segments, which for a message whose segments have all been sent is at
once. A segment that is already in a frame is still sent.

7 Host contract
===============

7.1 Bound
---------

The response port has no ready and returns no credit, so the block cannot hold
fill back. Instead the host keeps to one joint bound, under which no frame is
late:

- every read returns its last beat within T = 431 ns (484.9 clk_core cycles) of
  its request, counted from the first cycle in which rdreq_valid is high with
  that read, and
- fill beats (cycles with rdrsp_valid high) number at most B = 50 in any window
  of W = 146 consecutive clk_core cycles.

The bound assumes that rdreq_ready is high whenever rdreq_valid is. A read
that waits for rdreq_ready also delays the reads behind it, so a host that
holds rdreq_ready low must return its reads that much sooner. The host must
also return every read in full, never return a beat for a tag with no read
outstanding, and have returned every outstanding read before rst_core_n is
released.

7.2 Derivation
--------------

The bound is derived at full load, with slot_sync every 36 tx_clk cycles. A
slot is then P = 43.37 ns = 48.79 clk_core cycles, and t\ :sub:`f` is the start
of slot f at the pins. Slots further apart only add time. Cycles below are
clk_core cycles. One working figure stands for the build. The last read of a
frame whose build begins as slot s starts is presented by t\ :sub:`s` + 28,
as counted at the end of this section. The move and the transmitter's decision
are counted cycle by cycle.

1. Last read. Frame f is cut while its lead is 14 to 16 slot starts, so its
   latest build begins as slot f-13 starts, and its last read is presented by
   t\ :sub:`f-13` + 28.
2. Move. The move can start 3 cycles after the frame's last beat is on the
   port, and its first payload read issues in the next cycle. Reads issue every
   other cycle, 16 for a frame, and a fill beat in the cycle of a read delays
   that read and the rest of the move by one cycle. Each read's two staging
   writes follow 4 and 5 cycles after it, the segment CRC 2 cycles after the
   last write, and the staging write pointer is published 2 cycles after that.
   A move whose last beat is on the port in cycle b therefore publishes the
   frame at b + 43 + F, where F is the number of fill beats that delay a read.
   Moves overlap, because the next frame's reads issue while the previous
   move drains its pipeline, so n moves back to back publish the last frame at
   b + 11 + 32n + F.
3. Decision. The transmitter takes frame f in any cycle before it registers
   the slot_sync of slot f (its read-ahead point), and the header reaches
   the pins 3 tx_clk cycles after slot_sync. The published pointer crosses in at most 3 tx_clk cycles
   (the bounded crossing path and the two synchronizer flops), so it must be
   published by t\ :sub:`f` - 6 tx_clk cycles = t\ :sub:`f` - 8.1.
4. Room. Staging has room for frame f once frame f-4 has finished, near
   t\ :sub:`f-3`, about 146 cycles before t\ :sub:`f`.
5. Window. W is three slots, 146 cycles. At full load the host returns
   3 × 16 = 48 beats in three slots, and B = 50 allows two more for the 48- or
   49-cycle steps at which clk_core sees slot starts. The long-run rate,
   50 / 146 = 0.342 beats a cycle, stays below the share of each slot that 32
   staging writes leave to fill, 16.8 / 48.79 = 0.344, so moves never fall
   steadily behind.
6. Latest completion. A single move spans at most 43 + 50 = 93 cycles, less
   than W, so it meets at most B fill beats. The frame's last beat must be on
   the port by t\ :sub:`f` - 8.1 - 93 = t\ :sub:`f` - 101.1. That is after its
   room opens, so completion, not room, sets the start of the move.
7. Latency limit. T ≤ (t\ :sub:`f` - 101.1) - (t\ :sub:`f-13` + 28)
   = 13 × 48.79 - 129.1 = 505.2 cycles = 449.0 ns.
8. Moves back to back. When n frames complete at their latest and their moves
   run back to back, the time from the first completion to the last deadline,
   the span, is 93 + 48.79 (n - 1) cycles at the limit of step 7. It must hold
   11 + 32n cycles and the fill beats that delay reads. Those fall between the
   first read and the last, in the span less 13 cycles, and number at most 50
   in every 146 cycles. At the limit of step 7 the slack is zero for n = 1 and
   never negative.
9. Margin. T is set at 431 ns, 20.3 cycles below the limit, so every frame
   completes by t\ :sub:`f` - 121.3. The slack of each run of moves is then as
   below. It repeats with a period of three moves and grows by 0.37 cycles
   with each period, and its least value is 3.7 cycles.

The table gives the slack of runs of up to six moves at T = 431 ns, in
clk_core cycles.

=======  =============  ===============  ============  =====
Moves n  Span (cycles)  Move (11 + 32n)  Fill at most  Slack
=======  =============  ===============  ============  =====
1        113.1          43               50.0          20.1
2        161.9          75               52.9          34.0
3        210.7          107              100.0         3.7
4        259.5          139              100.0         20.5
5        308.3          171              103.3         34.0
6        357.1          203              150.0         4.1
=======  =============  ===============  ============  =====

The working figure is counted from the timeline's decision to build. The core
sees slot s start between t\ :sub:`s` - 0.7 and t\ :sub:`s` + 1.3 (section
7.3), and the timeline registers the count once more. It decides to build
frame f only in a cycle in which its copy does not yet show slot f-13 started,
so the latest decision cycle ends 2.3 cycles after t\ :sub:`f-13`. The longest
build is a frame of four single-segment messages that are not yet loaded, cut
after a stop (section 6.3) has taken the message in the cursor's working copy
before any segment of it was cut. The cursor drops that working copy, reads its
entry again and finds it empty. It loads each message from its ring in 3 cycles
and cuts its segment in the fourth. The tracker counts the cuts of one message
in one frame with a single update, so the cursor waits for it only when the
message changes, and then for at most one cycle. The previous message's update waits
for no more than two write-backs and one outcome (section 6.4), so it is
granted within 4 cycles of its cut. The table gives the steps of that build in
clk_core cycles.

==============================================================  ======
Step                                                            Cycles
==============================================================  ======
t\ :sub:`f-13` to the end of the latest decision cycle            2.3
Build start and cursor entry read                               2
Stopped working copy dropped                                    1
Cursor entry read again and an empty working copy               2
First message loaded and its segment cut                        4
Three further messages loaded and cut                           12
Tracker waits at the three changes of message                   3
Issue queue to the read port                                    1
Total                                                           27.3
==============================================================  ======

Without the stop the same build takes 25.3 cycles. A stop that comes after a
segment of the stopped message is cut shortens the build instead, because a
segment of a loaded message is cut in 2 cycles and a new message takes 4. Only
the message at the head of a ring can be partly cut, so at most one message
is stopped during a build, and a stop on another destination's cursor costs
the build no cycle. Only a dropped or discarded frame stops a message, which
within the bound follows only a tx reset (section 9.1). A frame of one message
with four segments that is already loaded takes 12.3 cycles, because the
segments of one message are cut every other cycle.

When building starts, after a tx reset, a core reset or when ENABLE is set,
the three slots whose leads are 14, 15 and 16 become buildable at once (slots
13 to 15 after a tx reset). They are built one after the other in slot order,
so each build begins no later than at its latest in step 1, and the bound above
covers them. Their reads leave within about 48 cycles, and the host must still
return their 48 beats, together with any beats of reads issued before the
reset, at no more than B in any W cycles. If the host returns them faster, a
frame can be late, and it has the outcome of section 7.3.

7.3 Beyond the bound
--------------------

A host outside the bound can make a frame late. Frames are judged in slot
order at the head of the move order. Frame f is dropped without a move when it
is at the head with a read still outstanding at or after its read deadline, 29
clk_core cycles after the core sees slot f-3 start, or when the core sees slot
f start before its move begins. A frame that is moved but whose move ends
after the read-ahead point is discarded. The slot leaves empty, and each such
frame adds one to FRAMES_DROPPED or FRAMES_DISCARDED. Every message with a
segment in it is aborted when the frame is reported (section 6.3), no further
segment of it is cut after that, and its ABORTED completion leaves once its
last read has returned and no payload or staging frame holds one of its
segments. Each adds one to MESSAGES_ABORTED. A payload frame is held until its
last read has returned, so a read that never returns keeps its frame out of
the pool for good.

The slot count steps 2 tx_clk cycles (2.7 clk_core cycles) before the header
of its slot reaches the pins, and reaches the core through the bounded
crossing path, two synchronizer flops and a register, so the core sees slot s
start between t\ :sub:`s` - 0.7 and t\ :sub:`s` + 1.3. With
3P = 146.37 cycles, the read deadline of frame f falls between
t\ :sub:`f` - 118.1 and t\ :sub:`f` - 116.1. Under the bound every frame has
its reads by t\ :sub:`f` - 121.3 (section 7.2) and can be moved 3 cycles
later, at t\ :sub:`f` - 118.3, which is 0.2 cycles before the earliest
deadline, so no frame within the bound is dropped.

When a late frame is dropped, the frames behind it move as if its slot were
empty. A late frame whose reads have all returned by its deadline is moved.
Its move begins by t\ :sub:`f` - 116.1, at most 2.2 cycles after a frame
within the bound could begin, and publishes it by t\ :sub:`f` - 76.1 + F. A
single move meets at most B fill beats, so the late frame itself is in time.
The moves that follow it can lose up to 2.2 cycles of the slack of section
7.2, step 8. The table gives the slack that remains, in clk_core cycles, with
every other frame completing at T = 431 ns and fill at the limit of B in W.
The run of n moves begins with the late frame's own.

=====================  =======  =============  ===============  ============  =====
Frame                  Moves n  Span (cycles)  Move (11 + 32n)  Fill at most  Slack
=====================  =======  =============  ===============  ============  =====
the late frame         1        111.0          43               50.0          18.0
first after the late   2        159.8          75               50.8          34.0
second after the late  3        208.6          107              99.6          2.0
third after the late   4        257.3          139              100.0         18.3
fourth after the late  5        306.1          171              101.1         34.0
fifth after the late   6        354.9          203              149.9         2.0
=====================  =======  =============  ===============  ============  =====

The slack repeats with a period of three moves and stays positive. Its least
value, 2.0 cycles, is reached by the second and fifth frames after the late
one, and it grows by about 0.37 cycles with each later period. Frames whose
reads return within the bound are not affected, the frame right after a late
one included. With fill within B in W
every moved frame is in time, so a frame is discarded only when the host
returns fill faster than that or a tx reset voids it (section 9.1).

8 Where requests meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - payload SRAMs
     - fill beat and transfer read in one cycle
     - Fill writes. The transfer read waits for the next cycle without fill,
       and the move is one cycle later.
   * - payload segment slot
     - response beat for a frame that was dropped
     - The beat is written to the frame, which is not yet back in the pool.
       The frame returns to the pool with its last read.
   * - tracker entry
     - any two of initialization, cut, outcome, acknowledgment and ABORT
     - Taken one at a time through the single read, update and write-back
       pipeline, in the order granted. Each sees the result of every earlier
       one through the bypass, so no update is lost. The order between
       requests for different entries is free.
   * - tracker entry
     - a cut and the initialization of its message
     - The initialization is taken first. A cut that is held when the
       initialization is granted is counted by it.
   * - tracker SRAM port
     - outcome, cut, free-list link, initialization, ABORT, acknowledgment and
       second look, all waiting
     - Granted in that order, except that an outcome waits once after an
       outcome grant while a cut, link or initialization waits (section 6.4).
       ABORT, acknowledgment and second look take only the cycles that none of
       the others wants.
   * - tracker entry
     - acknowledgment and the outcome that records its segment as sent
     - If the acknowledgment is taken first it changes nothing (section 6.4).
   * - tracker entry
     - ABORT and the acknowledgment that completes the message
     - Whichever is taken first decides. The message completes OK or ABORTED,
       exactly once, and the later request changes nothing. An ABORT is taken
       before every acknowledgment that the port accepts after the write has
       been answered. Against one accepted while the write is under way, the
       order is free.
   * - tracker entry
     - ABORT of a message still being cut
     - Ignored.
   * - tracker entry
     - two acknowledgments for one message
     - Taken in the order they were accepted at the port. The higher segment
       counts, and a lower or equal one changes nothing.
   * - tracker entry
     - late acknowledgment after the entry is freed and reused
     - Changes nothing, because the new message has another ID.
   * - tracker free pool
     - a message finishing and a descriptor taken in one cycle
     - Order free. The freed entry joins the end of the pool.
   * - calendar word
     - timeline read and AHB word write or read
     - Order free. The timeline sees the word before or after the write.
   * - calendar word
     - timeline read and AHB byte or halfword write
     - The write is merged by a read and a write of the word that no timeline
       read can split. The timeline sees the word before the merge's read or
       after its write, and the other entries of the word are unchanged.
   * - descriptor ring
     - last segment of the head message cut and a descriptor for the same
       destination
     - Order free. The descriptor is taken once the ring has room.
   * - response port
     - beats of different tags
     - May interleave in any order. Beats of one tag come in order.
   * - completion port
     - completions of different messages
     - Order free, in the order the messages finish.
   * - staging entry
     - a move still under way at the transmitter's read-ahead point
     - The move finishes. The transmitter does not send the frame, and it is
       discarded.
   * - payload frame
     - last read of a frame returning and its read deadline
     - The deadline is the 29th clk_core cycle after the one in which the
       core sees slot f-3 start. The frame is moved if its reads have all
       returned (3 cycles after the last beat is on the port) by its deadline,
       or by the later cycle in which it reaches the head of the move order.
       Otherwise it is dropped without a move.
   * - payload frame
     - core drop and start of the move
     - Each frame is decided once. The core drops a frame only if its move has
       not started, and the transmitter decides every frame that reached
       staging.

9 Resets
========

9.1 Each reset alone
--------------------

Each domain has its own reset pin. The table gives the effect of each reset
asserted alone. While any domain is in reset, no port whose logic lies in that
domain accepts a transfer.

.. list-table::
   :header-rows: 1
   :widths: 12 30 34 24

   * - Reset
     - Own domain
     - Other domains
     - Ports while in reset
   * - rst_core_n
     - Queues, cursors, payload frames, the tracker and the counters are
       cleared, and CONTROL.ENABLE returns to 0. Messages in flight are lost
       without a completion. The calendar keeps its contents.
     - The transmitter discards every staged frame and sends empty slots, with
       tx_valid low from the cycle after it sees the core in reset, and its
       slot count runs on. The AHB slave answers ERROR to every access. A
       calendar write under way is written whole or not at all, even when it
       is answered ERROR.
     - desc_ready and ack_ready low. rdreq_valid and cpl_valid low.
       desc_valid, ack_valid, rdreq_ready, cpl_ready and rdrsp beats are
       ignored.
   * - tx_rst_n
     - The slot count and finished count restart at 0. tx_valid, tx_data and
       tx_fclk are held low. slot_sync is ignored.
     - The core freezes its copy of the finished count as it sees the reset,
       and aborts every frame at or after it, the one on the wire included,
       and every frame built but not staged. STATUS.TX_RESET is 1 and no
       frame is built. Messages not yet cut stay queued.
     - Lane outputs low.
   * - hresetn
     - The AHB slave returns to idle.
     - Core and tx go on, and CONTROL keeps its value. An access that the core
       has already taken completes whole there and is not acknowledged, and
       one that it has not yet taken is dropped.
     - hreadyout high and hresp OKAY from at most 4 hclk cycles after
       hresetn falls until it rises (section 9.4).

The rst_core_n pin gates the four clk_core handshakes directly, ahead of the
core's own reset. desc_ready, ack_ready, rdreq_valid and cpl_valid are held low
at the ports, and desc_valid, ack_valid, rdreq_ready and cpl_ready are masked
where they enter. No transfer passes on desc, ack, rdreq or cpl at a clk_core
edge that comes one clk_core period or more after the pin falls.

Note that a tx reset makes every frame built before it void, because the slot
numbers that they carry restart. The frames are reported as dropped or
discarded, and the messages in them end ABORTED.

A frame is on the wire from its header to its second guard word. A tx reset
also voids the frame on the wire, even when it still reaches the pins whole
before the tx domain enters reset. The core judges this by the transmitter's
finished count, which passes a frame as its second guard word reaches the pins
and crosses to clk_core apart from the reset. A frame is therefore counted
discarded, and its messages end ABORTED, when tx_rst_n falls more than
2 clk_core cycles before its second guard word reaches the pins, and it counts
as sent when the pin falls more than 2 clk_core cycles after that. Between the
two, either outcome can occur.

tx_rst_n must stay high for at least 2,880 tx_clk cycles (80 slots at full
load) between two assertions, because each tx reset adds reads that the host
bound of section 7.1 can absorb only slowly. The reads of the voided frames are
still owed, and frames 13 to 15 become buildable at once after the reset, so a
reset adds 48 beats to the 16 beats a slot of full load. The bound allows
50 × 48.79 / 146 = 16.71 beats a slot, and the 0.71 beats a slot above full
load return the 48 beats within 68 slots, which leaves 12 slots of margin.

9.2 Resets together
-------------------

Resets asserted together, or overlapping, have the effects of each alone. At
power-up all three must be asserted with every clock running, and the calendar
must then be written before ENABLE is set. The pins may be released in any
order.

At power-up, tx_valid, tx_data, tx_fclk and hreadyout are undefined until their
domain is in reset, within the minimum length of section 9.3. The clk_core
handshake ports are closed from the first clk_core edge, because rst_core_n
gates them directly (section 9.1), so no transfer passes on desc, ack, rdreq
or cpl at any edge at which rst_core_n is low.

9.3 Minimum length
------------------

A reset must last until its own domain is in reset and every peer domain has
seen its flag. A pin reaches its own domain through the ``reset_sync`` wrapper,
with a synchronizer of S stages and a pipeline of Q\ :sub:`D` stages, and each
peer through a synchronizer of S stages. One more cycle covers an edge that
the first stage just misses, and another the cycle in which the reset or flag
acts. The minimum length of a reset is therefore

   L = max( (S + Q\ :sub:`D` + 2) · T\ :sub:`D` , (S + 2) · T\ :sub:`P` for every peer P )

where T is the period of each clock that the reset reaches. The block has
S = 2 everywhere, Q\ :sub:`core` = 8, Q\ :sub:`tx` = 2 and Q\ :sub:`h` = 1.
The tx data pins carry no reset and take their zeros through the word register
and the launch flop, so tx_rst_n needs one tx_clk cycle more than the formula.
A minimum length is given in whole cycles of the slowest clock that the reset
reaches. The resulting terms and lengths are listed below.

==========  ======================  ==================================  ======================
Reset       Clocks it reaches       Terms (ns)                          Minimum length
==========  ======================  ==================================  ======================
rst_core_n  clk_core, tx_clk, hclk  12 x 0.889 = 10.67, 4 x 2.5 = 10.0  5 hclk cycles, 12.5 ns
tx_rst_n    tx_clk, clk_core        7 x 1.205 = 8.43, 4 x 0.889 = 3.56  7 tx_clk cycles, 8.43 ns
hresetn     hclk, clk_core          5 x 2.5 = 12.5, 4 x 0.889 = 3.56    5 hclk cycles, 12.5 ns
all three   all                     the longest of the three            5 hclk cycles, 12.5 ns
==========  ======================  ==================================  ======================

Every clock that a reset reaches must run for the whole minimum length.

9.4 After a reset
-----------------

A domain leaves reset at most S + Q\ :sub:`D` + 2 of its own cycles after its
pin rises, which is 12 clk_core cycles, 6 tx_clk cycles or 5 hclk cycles, and
its ports accept transfers from then on. On desc and ack a transfer offered in
the first cycle after the pin rises waits for ready like any other, and a
slot_sync pulse that comes before the tx domain has left reset is ignored.
After rst_core_n the core has no read outstanding and ENABLE is 0, so no read
leaves until the host sets ENABLE.

From at most 4 hclk cycles after hresetn falls until it rises, the AHB slave
keeps hreadyout high and hresp OKAY. A NONSEQ or SEQ transfer that the slave
sees after hresetn has risen but while its own reset is still active is held
in its data phase, with hreadyout low, until the reset ends, and is then
served like any other access. The AHB slave answers accesses normally from
the first access that starts after it has seen the core leave reset.

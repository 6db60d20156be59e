================
JAMBU-TXSEG plan
================

1 Design
========

JAMBU-TXSEG is the scheduled RDMA transmit segmenter of one 200G port of an
optical-circuit-fabric NIC, which carries four of them. Message descriptors
from the host enter per-destination queues. A slot calendar names the
destination of every fabric slot, and the block reads each slot's four 256-byte
segments from host memory up to 16 slots before the slot starts. The segments
pass through a payload buffer and a lane staging buffer into the lane clock,
and leave as one 36-word slot on four 64-bit double-data-rate lanes, each with
its own forwarded clock. Acknowledgments from the receive path retire the
segments, and a completion leaves once every segment of a message is
acknowledged or the message is aborted.

The block is implemented flat in ASAP7 at 1.125 GHz, as one sign-off level
whose top module is ``txseg``. It holds about 50,000 placed instances and nine
SRAM macros. A flat tx_clk tree is the
simplest way to hold 264 output pins to a window of ±30 ps, and a partition
boundary would add an abstract's latency error of about the size of that
window.

The parameter ``DESTINATIONS`` sets the number of destinations, from 40 to 64.
It sizes the cursor array and the queue state, which hold most of the flops.
Throughput does not depend on it. The block is built at 40: synthesis gave
55,743 cells at 64 (60,017 placed instances) and 50,103 at 40, about 235 cells
a destination, so 40 comes nearest the planned 50,000 placed instances and
still lies above it. STATUS reports the built value, so that software and the
testbench need no copy of it.

1.1 Data flow
-------------

A descriptor is accepted when its destination's four-entry ring has room and a
tracker entry is free. Intake writes it into the descriptor SRAM and
initializes the message's tracker entry. The timeline reads the calendar entry
of slot p while p is 14 to 16 slot starts away, takes a free payload frame and
has the cursor of p's destination cut up to four segments into it. Each segment
becomes one host read, tagged with its place in the payload buffer. Response
beats are written into the two payload SRAMs as they arrive.

Once a frame is complete and the staging FIFO has room, transfer moves it into
the four lane staging files, writes zeros beyond each segment's byte count,
computes each segment's CRC-32 and hands the header fields and CRCs to the lane
clock. On slot_sync the transmitter sends the header word, 32 segment words,
the trailer word and two guard words, and reports for each frame whether it was
sent. The tracker records every segment's outcome and every acknowledgment, and
issues one completion per message.

2 Units and pipeline
====================

The units are listed below in the order of the data flow. Each is one or more
modules, one module per file.

.. list-table::
   :header-rows: 1
   :widths: 14 10 20 56

   * - Unit
     - Clock
     - Memory
     - Function and pipeline
   * - intake
     - clk_core
     - descriptor SRAM (write)
     - Holds one descriptor until its ring has room and a tracker entry is
       free, then writes the ring entry and initializes the tracker entry.
   * - timeline
     - clk_core
     - calendar SRAM (read)
     - Reads the entry of slot p while p's lead is 14 to 16 slot starts, takes
       a free payload frame and has the destination's cursor cut up to four
       segments into it.
   * - cursors
     - clk_core
     - flops
     - One cursor per destination (host address, remaining bytes, segment
       number, tracker index). A cursor is read through a 64-to-1 select in one
       cycle and advanced and written back in the next, so one message issues
       a segment every other cycle. A ring entry is freed when its message's
       last segment is cut.
   * - issue
     - clk_core
     - flops
     - Sends one host read per segment, tagged {frame, segment}.
   * - fill
     - clk_core
     - payload SRAMs (write)
     - Registers each 512-bit response beat at the port and writes it at
       {tag, beat} in the next cycle. Fill always wins the payload SRAMs.
   * - frames
     - clk_core
     - flops
     - Keeps the pool of 16 payload frames with their header fields and read
       state. A frame returns to the pool once every read of it has returned
       and it has moved to staging or been dropped.
   * - transfer
     - clk_core
     - payload SRAMs (read), staging files (write)
     - Moves complete frames into staging in slot order. Payload read, payload
       face register, mid-die register with zero fill, staging face register,
       staging write. Computes each segment's CRC-32 from the registered
       256-bit stream word. A frame with a read still outstanding
       29 cycles after the core sees slot f-3 start, or whose own slot has
       started, is dropped without a move, so an incomplete frame never holds
       up the frames behind it.
   * - transmitter
     - tx_clk
     - staging files (read)
     - Sends the slot on slot_sync, counts slots started and frames finished,
       and drives each lane's launch flops and forwarded clock. It judges the
       head staged frame in every cycle except the one in which it registers
       slot_sync, and with no other tracker update waiting, cpl_valid rises for
       a discarded frame's ABORTED completion at the first clk_core edge more
       than 3 tx_clk cycles plus 17 clk_core cycles after the discard.
   * - tracker
     - clk_core
     - tracker SRAM
     - One entry per outstanding message, from a free pool of 256. Every
       update (initialization, cut, outcome, acknowledgment, abort) passes one
       three-cycle read, update and write-back pipeline with an address-match
       bypass. Issues the completions through a four-entry queue. Frame
       outcomes take turns with cuts, free-list links and initializations,
       and never wait for room in the queue. The cuts of one message in one
       frame are counted by one update. An aborted message that an outcome leaves with nothing
       outstanding while it is still being cut, or while the queue is full,
       is finished by a second look. Its request is a bit in the entry, and
       a walk reads the used entries in index order in the port's spare
       cycles while one waits and the queue has room. An acknowledgment
       waits while a frame outcome is held or queued.
   * - host interface
     - hclk
     - none
     - AHB-Lite slave for the calendar and the registers, crossing to clk_core
       by request and acknowledge.
   * - registers
     - clk_core
     - calendar SRAM (read and write)
     - Control, status and counters, the ABORT path and the calendar port with
       its part-word merge.

2.1 Slot and throughput
-----------------------

A slot is 36 tx_clk cycles: a header word, four segments of eight 256-bit
words, a trailer word and two guard words. At 830.08 MHz that is 43.37 ns, or
48.8 clk_core cycles. A slot carries 1,024 payload bytes, which is 188.9 Gb/s
over four lanes of 53.125 Gb/s. At full load every slot leaves with four
segments, one slot every 36 tx_clk cycles, and the workload run of the
testbench measures that figure. The 16-slot lookahead is 64 segments and
693.9 ns.

The table gives the load that one full slot puts on each shared resource, in
clk_core cycles unless stated.

=========================  =============  =========  ==========================================
Resource                   Busy per slot  Available  Basis
=========================  =============  =========  ==========================================
Payload SRAMs              32             48.8       16 fill writes and 16 transfer reads, each
                                                     taking both SRAMs for one beat
Staging files, write side  32, up to 48   48.8       one 64-bit word a file a cycle, and each
                                                     fill beat can delay a move by one cycle
Staging files, read side   32 tx_clk      36 tx_clk  one word a lane a cycle
Response port              16             48.8       16 beats of 64 bytes
Read request port          4              48.8       one read per segment
Cursor of one destination  8              48.8       four segments, one every other cycle
Tracker pipeline           about 32       48.8       about 16 cuts, outcomes, acknowledgments
                                                     and initializations, each taking the
                                                     SRAM port for its read and write-back
=========================  =============  =========  ==========================================

Note that the staging write side is the tightest. When every fill beat lands
on a transfer read, a full slot needs 32 + 16 = 48 of its 48.8 cycles, so a
long run of full slots leaves 0.8 cycles a slot. This is why the host may
bunch its responses within a few slots but never return them faster than the
full-load rate over a long time (the interface specification, section 7).

A frame moves as soon as it is complete and the staging FIFO has room, which
at full load is from the end of slot f-4. The transmitter takes frame f in any
cycle before it registers the slot_sync of slot f, so a move has a window of
three slots, 146 cycles. Moves overlap, because the next move's reads issue
while the previous move's pipeline drains, so a move costs 32 staging writes
plus one cycle for every fill beat that takes the payload SRAMs from one of
its reads. From the frame's last beat on the response port to its published
staging write pointer a move takes 43 cycles, and the pointer's crossing and
the slot_sync latency take 8.1 more. That leaves about 95 cycles of the
window to fill, and the host bound is derived from these figures in the
interface specification, section 7.

3 Memories
==========

The nine macros are the kit's fakeram views. The table gives each with its word
map and its size from the LEF.

=================  ==================  =====  ========================================  =============  ===========
Function           Macro               Count  Word map                                  Size (um)      Area (um2)
=================  ==================  =====  ========================================  =============  ===========
Descriptor queues  fakeram_256x128     1      {destination[5:0], ring entry[1:0]}       16.72 x 84.00  1,404.5
Slot calendar      fakeram7_256x32     1      slot s in byte (s mod 4) of word s/4      8.36 x 42.00   351.1
Payload buffer     fakeram7_256x256    2      {frame[3:0], segment[1:0], beat[1:0]}     33.25 x 84.00  2 x 2,793.0
Lane staging       fakeregfile_128x64  4      {entry[1:0], word[4:0]}, one file a lane  8.36 x 33.60   4 x 280.9
Tracker            fakeram_256x64      1      tracker index                             16.72 x 42.00  702.2
Total                                  9                                                               9,167.4
=================  ==================  =====  ========================================  =============  ===========

All are single-ported on clk_core, except the staging files, which are written
on clk_core and read on tx_clk. The SRAMs have a typical timing view only, with
an access time of 218 ps, so they are timed with a 10% derate, and any figure
that rests on them is an estimate.

Payload SRAM A holds lanes 0 and 1 of both stream words of a beat (response
bits 127:0 and 383:256), and SRAM B holds lanes 2 and 3 (bits 255:128 and
511:384). A feeds only lanes 0 and 1, so the staging path runs straight east.

The read tag is the payload segment slot {frame[3:0], segment[1:0]}. A frame
returns to the pool only when every read of it has returned and it has moved
to staging or been dropped, so a late response never lands in a reused slot.

Staging is a four-frame FIFO. Its write pointer is kept in clk_core and its
finished pointer in tx_clk, both Gray-coded, with a sent bit for each entry.

4 Clocks
========

The three clocks are asynchronous to each other. The table gives the clocks of
the functional mode. Setup uncertainty is 3% of the period and hold uncertainty
8 ps, except on the forwarded clocks.

===========  =======================================  ===========  ======================  =====================
Clock        Source                                   Period (ps)  Setup uncertainty (ps)  Hold uncertainty (ps)
===========  =======================================  ===========  ======================  =====================
clk_core     port clk_core, core PLL                  888.889      26.667                  8
hclk         port hclk, fabric clock                  2500.000     75.000                  8
tx_clk       port tx_clk, from the PHY                1204.703     36.141                  8
tx_fclk0..3  ports tx_fclk[3:0], tx_clk divided by 2  2409.406     8.000                   8
===========  =======================================  ===========  ======================  =====================

4.1 Forwarded clocks
--------------------

Each lane's tx_fclk is made by a toggle flop of the same cell as the lane's
data launch flops, placed among them and followed by the same output buffer.
Data changes on every tx_clk rising edge, so on both tx_fclk edges, which is
the edge-aligned double data rate that the PHY's receiver expects. This is the
method of the reference document on source-synchronous outputs (its sections on
the basic use and on further considerations), in which the clock leaves through
the same kind of register as its data and the pins stay close together with
the same drive.

The pin window is timed against the forwarded clock at its port, as setup with
a multicycle of 0 and hold with a multicycle of -1, with an output delay of
-30 ps maximum and +30 ps minimum, on both edges. Data and its forwarded clock
leave on the same tx_clk edge, so period jitter is common to both and cancels.
A setup uncertainty of 3% of the tx_fclk period (72.3 ps) would require data
by 42.3 ps before the clock edge while hold requires it no earlier than 22 ps
before, which is no window at all. The forwarded clocks therefore carry 8 ps
on each side, taken out of the ±30 ps window. In sign-off timing each data and
valid pin must therefore switch between 22 ps before and 22 ps after its
lane's tx_fclk edge at the pin, and the 44 ps between those limits is the
allowance for the differences among a lane's 66 flop-to-pin paths.

4.2 Crossings
-------------

Every crossing is a two-flop synchronizer (``cdc_sync``), a Gray-coded pointer
or a request and acknowledge pair, and each is bounded by set_max_delay of one
destination period with its hold check cut. The crossings are listed below.

==============================  =======================  ==========================================
Signals                         Direction                Scheme
==============================  =======================  ==========================================
staging write pointer           clk_core to tx_clk       Gray pointer, registered before it crosses
finished count, slot count      tx_clk to clk_core       Gray counts, registered before they cross
header fields, CRCs, sent bits  either way               held data, qualified by the pointers
register request and response   hclk and clk_core        request and acknowledge
peer-in-reset flags             each reset to its peers  two-flop synchronizer
==============================  =======================  ==========================================

5 Modes
=======

The block has a functional mode and a scan shift mode, listed below.

=====  ==========  =======  ===========  =======  =========  =====================
Mode   clk_core    hclk     tx_clk       scan_en  test_mode  Use
=====  ==========  =======  ===========  =======  =========  =====================
func   888.889 ps  2500 ps  1204.703 ps  0        0          operation
shift  5 ns        5 ns     5 ns         1        1          scan shift at 200 MHz
=====  ==========  =======  ===========  =======  =========  =====================

The design is full scan with eight chains. Each chain stays within one clock
domain, so no lockup latch is needed, and no chain ends on the first stage of a
synchronizer. With test_mode high each domain takes its reset straight from its
pin, bypassing the reset synchronizer. Clock gates are ICG cells behind the
``clock_gate`` wrapper, with their test enable on scan_en. In shift mode the
forwarded clocks are tx_clk divided by 2, at 10 ns.

6 Resets
========

Each domain has its own active-low reset pin (rst_core_n, hresetn, tx_rst_n).
The ``reset_sync`` wrapper passes the pin through a synchronizer of S stages and
a pipeline of Q_D stages (Q_core, Q_tx and Q_h for the three domains), and
its output is the domain's synchronous,
active-high reset. No flop has an asynchronous reset, since no scan flop in the
kit has one. Each raw reset is also synchronized (S stages) into every other
domain that keeps a copy of one of its pointers or handshakes. The result is
that domain's peer-in-reset flag.

==========  ========  ================
Pin         Domain    Peers it reaches
==========  ========  ================
rst_core_n  clk_core  hclk, tx_clk
tx_rst_n    tx_clk    clk_core
hresetn     hclk      clk_core
==========  ========  ================

A peer must see the raw reset before any register of the reset domain changes,
so that it freezes its copy of that domain's pointer first. The earliest change
in domain D comes (S + Q_D) periods T_D after the pin falls,
and the latest that a peer P sees its flag is (S + 1) periods T_P. Each
pipeline must therefore satisfy

   (S + Q_D) · T_D ≥ (S + 1) · T_P   for every peer P.

With S = 2 this needs Q_core ≥ 7 (against hclk, and 3 against tx_clk),
Q_tx ≥ 1 and Q_h ≥ 0. The block uses Q_core = 8, Q_tx = 2 and Q_h = 1, the
last being the least that the wrapper allows.

The domain reset reaches the core S + Q_core + 2 = 12 cycles after the pin
falls at the latest, and at power-up the core runs from its random state
until then. The rst_core_n pin therefore also gates the four clk_core
handshakes at the ports: desc_ready, rdreq_valid, ack_ready and cpl_valid on
their way out, and desc_valid, rdreq_ready, ack_valid and cpl_ready on their
way in. These paths are timed by the reset's bound of one clk_core period.
The pin's rise opens no port, because the domain reset still holds every
valid and ready that the core drives low until it ends.

hresetn also passes a two-stage synchronizer of its own in hclk
(``hclk_release_sync``). It shows the AHB slave that the pin has risen before
the domain reset ends, so that a transfer from a master that has already left
reset is held rather than lost. The effect of each reset and each reset's
minimum length are given in the interface specification, section 9.

7 Floorplan
===========

7.1 Outline
-----------

The outline is derived from the cell area of the first synthesis at 40
destinations, 7,639.0 um2, and the macro area of 9,167.4 um2, at 52%
utilization and a rectangle 1.6 times as tall as it is wide.

   core area = (7,639.0 + 9,167.4) / 0.52 = 32,320 um2

   width = √(32,320 / 1.6) = 142.1 um, height = 1.6 × 142.1 = 227.4 um

On the kit's site grid (0.054 um) and row grid (0.270 um) the core is 2,632
sites wide and 842 rows tall, as listed below. A margin of 1.08 um (four rows)
on every side gives the die.

===============  ============  ============
Figure           Core          Die
===============  ============  ============
Width            142.128 um    144.288 um
Height           227.340 um    229.500 um
Height to width  1.600         1.591
Area             32,311.4 um2  33,114.1 um2
Utilization      52.0%
===============  ============  ============

The cells take 38% of the 23,144 um2 that the macros leave free, which leaves
room for the growth from scan, clock trees and timing repair. The outline is
fixed from the first synthesis and frozen at RTL freeze.

7.2 Macro placement
-------------------

The macros are placed along the data flow, west to east. The coordinates below
are in um from the lower-left corner of the core. Signal pins of every macro
lie on its west edge in the R0 orientation, so MY turns them to the east.

==========  ==================  ==================  ===========  =========
Macro       x (um)              y (um)              Orientation  Pins face
==========  ==================  ==================  ===========  =========
Payload A   0.000 to 33.250     29.160 to 113.160   MY           east
Payload B   0.000 to 33.250     113.400 to 197.400  MY           east
Descriptor  49.950 to 66.670    141.480 to 225.480  MY           east
Calendar    84.942 to 93.302    184.680 to 226.680  R0           west
Tracker     125.408 to 142.128  184.680 to 226.680  R0           west
Staging 0   108.162 to 116.522  16.200 to 49.800    R0           west
Staging 1   108.162 to 116.522  50.760 to 84.360    R0           west
Staging 2   108.162 to 116.522  85.320 to 118.920   R0           west
Staging 3   108.162 to 116.522  119.880 to 153.480  R0           west
==========  ==================  ==================  ===========  =========

Every macro's pins lie 12 nm above a multiple of 48 nm in the macro, and the
M4 tracks 12 nm above one in the die, so each macro origin stands on a
multiple of 2.16 um in the die, which is also on the row grid. An SRAM placed
off that grid has pins that the detailed router cannot reach. Payload A and B
and the staging files are stacked in columns, a whole number of grid steps
apart, and the descriptor, calendar and tracker SRAMs stand at the last grid
step under the north edge, with the tracker in the north-east corner under the
acknowledgment and completion pins. The slivers left between stacked macros
(0.24 and 0.96 um) and above the north macros (0.66 and 1.86 um) are covered
by placement blockages.

Any other gap between two macros, or between a macro and an edge, is at least
15 um, so that no short row is left without taps. The narrowest gaps of this
placement are listed below.

=============================  ========
Between                        Gap (um)
=============================  ========
payload B and descriptor       16.70
staging column and south edge  16.20
descriptor and calendar        18.27
staging column and east edge   25.61
payload A and south edge       29.16
payload B and north edge       29.94
calendar and tracker           32.11
=============================  ========

7.3 Pins
--------

Pins are placed by interface, each group facing the logic that it serves, as
listed below. Pins on the west and east edges use the horizontal layers M4 and
M6, and pins on the north and south edges use M5.

=====  ==============================  ====  ============================================================
Edge   Ports                           Pins  Place
=====  ==============================  ====  ============================================================
West   rdrsp_*                         520   M6 over the payload SRAMs, in the bit order of the SRAM that
                                             takes them: bits 127:0 and 383:256 over A, bits 255:128 and
                                             511:384 over B, valid, tag and last between the two
West   rdreq_*                         66    y 3 to 27, south of payload A
North  desc_*                          130   x 35 to 70, around the descriptor SRAM's east face
North  clk_core, rst_core_n            2     x 70 to 72
North  h* (AHB-Lite)                   96    x 75 to 105, over the AHB logic and the calendar
North  ack_*, cpl_*                    100   x 108 to 138, over the tracker
East   tx_data0..3, tx_valid, tx_fclk  264   M6, lane i within the y range of staging file i, with
                                             tx_fclk[i] in the middle of its group
East   tx_clk, tx_rst_n, slot_sync     3     between the groups of lanes 1 and 2
South  scan_*, test_mode               18    spread along the edge
=====  ==============================  ====  ============================================================

The response port registers sit at the payload SRAMs' east face and are
reached from the pins through a buffer only. The cursor array fills the center
of the core, and the intake and AHB logic sit under the north row.

7.4 Transmit strip
------------------

The strip east of the staging column (x 116.5 to 142.1, y 16 to 154) holds the
transmitter and the four lane launch columns. Each lane's 64 data flops, its
valid flop and its tx_fclk toggle flop (module ``tx_launch``) stand in one
column beside the lane's pins, at the lane's tx_clk tap, with no logic between
a flop and its pin. The ECO stage puts each flop beside its pin's output
buffer, so each flop drives its pin through the same output buffer over a
wire of the same length, and the lane's 66 pins switch together.

8 Clock trees
=============

Each domain has its own tree, as listed below. The targets leave margin under
the specification's limits of 80 ps of skew and 350 ps of insertion delay. Both
are measured by the project's own script over every register and macro clock
pin of each domain, at the slow and fast corners.

========  =============================================================  =====  =========
Clock     Structure                                                      Skew   Insertion
========  =============================================================  =====  =========
clk_core  built by CTS with the SRAM clock pins taken off before and     50 ps  300 ps
          hung on the nearest register leaf net after; the west port
          registers on two taps of their own, set against the mean
          arrival (section 8.1)
tx_clk    four lane taps, each a BUFx24 at its lane's flops driving      50 ps  300 ps
          its 66 flops directly, delayed to the mean of the other
          tx_clk sinks, which CTS balances (staging read clocks
          included)
hclk      small CTS tree over the AHB logic                              50 ps  300 ps
========  =============================================================  =====  =========

The tree is built from BUFx12f and BUFx8 with a BUFx24 root, estimated on M5
wire, and routed on M4 to M7. Each clock gate stands above its own subtree, so
its clock pin is reached about 120 ps before the registers it gates, and the
enable paths into the gates are the tightest of the core after the tree.

Each lane pin leaves its launch flop through one output buffer at the pin,
and the scan path leaves through a BUFx2 of its own. Placement leaves some
flops away from their pins and its own buffers on some flop outputs, so the
ECO stage on the routed database takes out the synthesis buffer between each
flop and its pin, makes the pin's buffer a BUFx6f, puts the flop beside it
(the toggle flop with its feedback gate), puts every other load behind one
BUFx2 beside the flop and moves each tap to the centre of its flops. Every
launch flop then drives the same short net. Timing repair in the flow keeps off the lane pins and their nets,
which are judged one corner at a time. The four lane taps are balanced to
within 20 ps of each other, well inside the 120 ps of lane-to-lane tx_fclk
skew that the PHY can remove.

8.1 West port registers
-----------------------

The west interface's inputs arrive 65% of the clk_core period after the
clock's mean arrival at the registers (the interface specification's port
budgets), which the SDC takes from the register nearest that mean at every
corner. The registers that capture them have the rest of the period, less
the uncertainty, and their own clock arrival against that mean moves both
their setup and their hold. Left on whatever leaf of the tree their place
gave them, the capture register of rdreq_ready clocked 38 ps before the mean
at SS in one build (signoff-05) and 32 ps after it at FF in another, so the
same path needed a hold buffer in one build and lost 39 ps of setup to it in
the other.

These registers therefore have clock taps of their own, and each tap's
arrival is set against the mean. The aims below hold on the final layout;
the tree stage sets each tap 6 ps later, for the drift described below.

========  =====================================  =========  ===================================
Group     Registers                              Aim        Reason
========  =====================================  =========  ===================================
request   103 registers behind rdreq_ready: the  2 ps       hold binds at FF on the shortest
          request header and data registers and  before     path (port buffer, wire, one AND3
          the request valid, skid and build      the mean   into build_seg_valid); setup at SS
          flags, and the 8 response control      at SS and  has room (a buffered fanout of 103
          registers behind rdrsp_valid,          FF         enables, 105 um from the pin); the
          rdrsp_tag and rdrsp_last, which are               control registers are placed here,
          placed with them; one tap                         away from the payload SRAMs
response  512 registers behind rdrsp_data;       5 ps       two cells from the pin (the port
          four taps, each over a quarter of      before     buffer and a delay cell), so hold
          them by height                         the mean   binds at FF; the delay cell gives it,
                                                 at SS,     and the registers stay near the
                                                 3 ps at    mean for the domain's skew and for
                                                 FF         setup at SS
========  =====================================  =========  ===================================

Sign-off holds every register on a port path within 5% of the period
(44.4 ps) of the mean at every corner, and the specification's skew limit
of 80 ps spans all clk_core sinks, so the response registers cannot come
much earlier. An aim of 30 ps before the mean at FF alone put them up to
77 ps early at SS in run signoff-08, which failed both. Aims of 30 ps (SS)
and 20 ps (FF) before the mean put them up to 42.5 ps early at SS in run
signoff-13, 1.9 ps inside sign-off's window, and their 512 clock pins at
229.7 to 242.8 ps (late arrival) against 244.8 to 317.5 ps for the other
clk_core sinks: 87.8 ps of skew, over the limit.

The response paths' hold therefore comes from the data side. A response
path is a port buffer and a few um of wire, about 23 ps at FF from the
reference register's early arrival; with the 8 ps hold uncertainty and the
5% derates on both clock paths, hold at FF with the flow's 6 ps margin needs
the register about 26 ps before the mean. The taps' lead grows about 1.8
times from FF to SS, so that would be 45 ps or more at SS, outside the
window. Each response input instead passes a delay cell in series after
its port buffer (west_delay*), placed beside its register and kept from
repair by dont_touch. It is an LVT HB4xp67, which the kit's tables give
about 18 ps more delay at FF than an LVT BUFx4 at these loads; with it the
registers clock near the mean. On signoff-13's placement at the tree stage
(placement parasitics, taps about 1 ps from the mean before the drift
allowance), the response paths read +11.2 ps of hold at FF and +32.6 ps of
setup at SS, and clk_core skew was 61.9 ps at SS. The tree stage's repair
left about 6,300 hold buffers in the block in that trial (6,286 instances
named hold* in its database) and in the flow's own tree stage (6,282),
against 6,394 in signoff-13; the trial's log line reported 609, which the
count in its database does not bear out. The count does not follow the
west taps: both repairs started from 6,279 and 6,281 hold endpoints, and
in the flow's tree database 4,225 of the buffers drive a scan input alone
and 974 drive one cell's A pin (read from the database by the loads of each
buffer's output net).
The first delay cell was an LVT BUFx4. (Placed halfway to the register, the buffers
stood among the request logic, and global route moved rdreq_ready's 105 um
net from M4 and M5 to M2 and M3, which cost the request paths 16 ps of
setup at SS: first build of commit f550fa6, stopped in detailed route.) On signoff-08's placement at the tree stage
(placement parasitics, this flow's taps), it took the response paths' worst
hold at FF from -2.7 to +12.2 ps and their worst setup at SS from +104.3 to
+75.1 ps; a BUFx2 gave +8.1 and +84.9 ps and an HB1xp67 +8.8 and +82.8 ps,
all with the registers 20 ps before the mean at FF.
Without it, global route's hold repair had put HB delay cells on 365 of the
520 paths, chosen before their wires existed, and the paths' worst setup at
SS had fallen to +11.8 ps. The delay cell is a hold delay at the port all
the same, chosen by design with a fixed cell and place rather than by
repair. The tree stage creates it dont_touch, and global_connect skips
such cells, so the finish stage connects their supply pins itself and stops
on any that is open (run signoff-13's first sign-off failed its grid check
on their 1,040 supply pins).

The request registers were aimed at the mean until global route put
rdreq_ready's 105 um net on M2 and M3 in two builds (signoff-10 and the one
after it), where its 59 paths read -9.5 to -9.9 ps of setup at SS after
repair, against +5.8 ps with the net on M4 and M5 in a run of the same
placement. A repeater halfway along the net made it worse (-11.9 ps), since
the net's delay is mostly its wire's resistance and a repeater adds its own.
Global route now repairs setup to 20 ps rather than 5. With the tap set
15 ps (SS) and 9 ps (FF) after the mean at the tree stage, signoff-13
clocked them 7.1 and 6.8 ps after it on the final layout, where the own
check read +34.7 ps of setup on their input paths at SS and +4.7 ps of
hold at FF, with no hold buffer. Aimed there (9 ps at SS, 3 ps at FF),
run signoff-15's routed layout read +35.2 ps of setup at SS but +8.5 ps
of hold at FF on build_seg_valid's path. The ECO's hold repair then put an
HB4xp67 on rdreq_ready's 105 um net before that net's wires existed, and
routed, the buffer drove 7.65 fF in 130 ps: -16.7 ps of setup, and the ECO
check stopped the build. The same path had taken a hold buffer at the tree
stage of a trial whose tap was later still, and in release 1.0's build.
Hold, not setup, binds on this group, so its aim is now 2 ps before the
mean at both corners, about 7 ps earlier than signoff-15's. Run to
detailed route from signoff-15's scan database, this flow read +13.0 ps of
hold at FF on that path and +22.1 ps of setup at SS on the request paths,
with extraction (not yet through the ECO).

The response groups' aims moved 3 ps (SS) and 2 ps (FF) later for the
same reason turned round: on signoff-15's routed layout their worst setup
at SS read -0.8 ps (rdrsp_data[208], whose port buffer drives 20 fF to the
delay cell beside a register far from its pin; +13.4 ps on the next) and
their worst hold at FF +16.3 ps.

From the tree stage to the final layout both groups drifted early against
the mean in signoff-13: 7.0 ps (SS) and 6.7 ps (FF) for the request group
and about 4.7 and 6.1 ps for the response groups, from the tree stage's
log to the own check, or 6.0 to 6.8 ps between the own check at global
route and on the final layout. Placement's wire estimate and the final
extraction differ between the taps' short trunks and the tree. The tree
stage therefore sets every tap 6 ps later than its final aim.

The drift was larger for the request group in later builds: its tap's
arrival fell about 30 ps from the tree stage to the final layout in both
signoff-21 and signoff-24, against 22.0 and 17.6 ps for the mean of all
clk_core sinks, and signoff-24's request registers sat 12.3 ps (SS) and
5.3 ps (FF) before the mean, 48 of them more than 10 ps from their aim.
From the routed database to the final layout the groups moved 0.5 ps at
most, since the ECO keeps the wires of the clock nets that it leaves
alone. The ECO therefore trims every group on the routed extraction,
before its repair: where a group lies more than 2 ps from its aim at
either corner, the tap and the buffers of its chain change threshold
voltage between SLVT and LVT, one cell at a time, for as long as a swap
brings the worse corner closer. The two flavours of a cell share its
footprint and pins, so the cells keep their places and their nets their
wires. On signoff-24's routed database this took the request group from
11.9 ps (SS) and 4.9 ps (FF) before the mean to 1.3 and 1.7 ps (its
first chain buffer and its tap to LVT), and two response groups from 3.0
and 5.9 ps from their aim to 0.5 and 1.7 ps.

Under one tap the response registers, which span 180 um along the payload
SRAMs, spread over 18 ps at FF, so they are split by height into four groups
with a tap each.

The tree stage finds the registers by walking each west input's
combinational fanout and clusters each group's registers into leaves of up
to 16, each leaf an SLVT BUFx16f among its registers like the builder's
leaves; the group's tap, an SLVT BUFx24 at the leaves' centre, drives the
leaves directly, as a lane tap does. (A subtree of the builder's under each
tap had three levels and left the top response group 45 ps after the root
already, too late for its aim.) After the trees are built each tap hangs
from the root net, ahead of the tree, so its registers come early, and SLVT
BUFx12f delay buffers, of the tree's own kind, go in front of it until the registers' mean arrival, midway between
early and late as the SDC takes it, reaches the aim. The last buffer, in a
chain of that length and in one a buffer shorter, is then sized among six
buffers from BUFx2 to BUFx12f of both threshold voltages to the one that
leaves the smallest error at the corners that the aim names. A delay chain
scales from SS to FF unlike the tree, so the request registers, aimed at
both corners, come within a few ps of the mean at each rather than on it.

Every tap hangs on the root net before any is set, and the mean is measured
again before each group, because each tap's branch loads the root net and
slows the taps and the tree behind it. A second pass sizes a group's last
buffer again where a later group's chain moved it by more than 2 ps. An
earlier flow (commit 2e3ca72) still set the taps one at a time against a
mean measured once, and its request registers came out 19 ps after the mean
at FF (run signoff-08). The registers stay where
placement puts them: beside the payload SRAMs, under the pins of the
response bits, and next to the logic the request registers feed.

The own check of the west ports (the project's timing checks) reads every
capture register's clock arrival against the SDC's reference register, one
corner a session, and fails a register that lies more than 10 ps from its
group's aim or takes its input through a repair hold buffer, and a response
register whose input does not pass its delay buffer.

9 Power plan
============

9.1 Grid
--------

The grid is built from the layers listed below. The block's own routing and
supply stop at M7.

======  ==========  ===============================================  =================
Layer   Direction   Use                                              Width, pitch
======  ==========  ===============================================  =================
M1, M2  horizontal  VDD and VSS rails on every row (M2 follow-pins   0.018 um, 0.54 um
                    doubling the M1 rails)
M4      horizontal  supply pins inside the macros                    the macro's own
M5      vertical    straps, also joining the macros' M4 supply pins  0.12 um, 3.6 um
M6      horizontal  straps                                           0.288 um, 5.4 um
M7      vertical    straps that are the block's supply pins          0.544 um, a pair
                                                                     every 10.8 um
M8, M9              none, left to the chip's grid
======  ==========  ===============================================  =================

The M6 to M7 vias are placed at a cut pitch that keeps the deck's via spacing.

9.2 Static IR drop
------------------

The specification allows a static drop of 3% per rail (18.9 mV at 0.63 V), and
the block's drop adds to the chip's, so the limit is shared between the levels.
The block takes 1.0% (6.3 mV) from its M7 pins to its cells and leaves 2.0%
(12.6 mV) to the chip, from the bumps to the block's M7 pins. The chip's path
through its bumps and its thin upper layers is the longer one.

The chip is assumed to join the block's M7 straps from an M8 grid of one VDD
and VSS pair every 20 um, about 13 straps by 11 crossings, or some 140 feed
points per rail. Sign-off's analysis feeds each rail along the whole length
of its 13 M7 pin shapes instead, which is the more optimistic of the two. The
SRAM power taken for the analysis is listed below.

==================  =====  ===============  ==========
Macro               Count  Power each (mW)  Total (mW)
==================  =====  ===============  ==========
fakeram7_256x256    2      4.0              8.0
fakeram_256x128     1      2.0              2.0
fakeram_256x64      1      1.5              1.5
fakeregfile_128x64  4      1.5              6.0
fakeram7_256x32     1      1.0              1.0
Total               9                       18.5
==================  =====  ===============  ==========

The M5 straps stand every 3.6 um, closer than the M6 straps, to keep the
drop inside that share. With M5 every 5.4 um the block exceeded its share
in every recorded layout, with 1.01% to 1.42% on VDD (estimates; 1.42% in
release 1.1, run signoff-27). The worst drop lay at clock leaf buffers at
the end of a row that ran past its last M5 strap into an SRAM's halo, so
that up to 4.4 um of M1 and M2 rail was fed from one side only. Analyzed
outside the flow on signoff-24's layout (OpenROAD's analyze_power_grid,
with sign-off's power and feed), the drop fell from 9.9 mV to 7.1 mV with
such clock buffers moved inside the last strap, the four staging register
files (6.9 mW each) then setting the floor, and to 4.9 mV on VDD and
5.4 mV on VSS with M5 every 3.6 um. Fed at the 143 crossings of the
assumed M8 grid, the same analysis read 10.8 mV on VDD for that layout.

Release 1.2 (run signoff-32) reads 0.72% (5.07 mV) on VDD and 0.80%
(5.57 mV) on VSS at sign-off (estimates). The closer pitch cost global
route 3.6% of its M5 capacity and 0.1% of wire length, without overflow
(run signoff-28).

LVT is the main threshold flavour. SLVT is used only by timing repair and
stays under 28% of the cells.

10 Timing plan
==============

The long paths are known from the data flow. The table gives each with the way
it is cut into cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Path
     - Budget
     - Structure
   * - response port to payload SRAMs
     - 35% of the period after the 65% input delay (311 ps)
     - Port registers at the SRAMs' east face, reached through a buffer only.
       The SRAM write follows in the next cycle.
   * - cursor loop
     - two cycles
     - A 64-to-1 read cycle, then an advance and broadcast cycle. One message
       issues a segment every other cycle.
   * - tracker update
     - three cycles
     - Read, update and write-back, with an address-match bypass from the two
       later stages.
   * - staging path, x 33 to 106
     - one cycle a stage
     - Registers at the payload face, mid-die and the staging face, then the
       staging write.
   * - CRC-32
     - one cycle a word
     - Computed from a registered 256-bit stream word.
   * - SRAM read
     - 240 ps derated (estimate, from the typical view)
     - Every SRAM output is registered next to its macro.
   * - slot_sync to the header at the pins
     - at most 4 tx_clk cycles (planned 3)
     - slot_sync is registered at the pin, the header comes from tx registers
       and the first segment word is read from staging before slot_sync.
   * - forwarded-clock window
     - ±22 ps after uncertainty
     - Launch and toggle flops at the lane's tap, same cells and buffers,
       matched wires to the pins.
   * - crossings
     - one destination period
     - set_max_delay -ignore_clock_latency with the hold check cut, each with
       a written reason.

=========================
JAMBU-TXSEG design review
=========================

1 Findings
==========

The plan was reviewed against the statement of work by working concrete cases
through it and recomputing its budgets. Findings L1 to O8 come from the review
of the plan, numbered by kind (L for limits and errors, B for budgets, O for
ordinary operation), R2-1 to R2-5 from the second review of the changed
architecture, V1 to V13 from verification and layout runs, and S1 and S2 from
checks of the interface specification against the RTL. Every finding is listed below
with its failing case, its severity, the fix or the reason for none, and the
run that covers it. Bench runs are named as in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 32 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - A host holds its responses for a few slots, within its latency
       allowance, and then returns the backlog at one beat a cycle. Fill wins
       every payload SRAM cycle, the transfer gets no read for about 95
       cycles, and a complete frame misses a move window of one slot.
     - high
     - A move starts as soon as its frame is complete and staging has room,
       and its deadline is the read-ahead point at the end of slot f-1, a
       window of three slots. One joint host bound limits latency and burst
       (the interface specification, section 7), and beyond it the frame is
       aborted. No credit return for response beats was added, because the
       response interface has none.
     - burst (a pause, then the backlog at one beat a cycle, at the bound
       with no frame lost and beyond it with frames aborted, ABORTED
       completions and counters)
   * - L2
     - tx_rst_n at word 12 of slot c. The core aborts only frames not yet
       sent, so the messages of frame c are neither acknowledged nor aborted
       and their completions never come. The slot count that the reset clears
       can also be sampled while it changes.
     - high
     - A frame counts as finished only once its trailer has left. The
       transmitter keeps a Gray count of finished frames. The raw tx_rst_n
       reaches the core as a flag that freezes the core's copy before any
       pointer bit can change, and the core aborts every frame at or after
       the frozen count.
     - reset_tx (tx_rst_n at each of the 36 words of a slot, at its minimum
       length and spaced as the reset rate rule allows, every message ending
       OK or ABORTED and the host bound held)
   * - L3
     - A 256-segment message loses one frame. Its ABORTED completion leaves at
       once while later reads are outstanding and the cursor goes on cutting,
       so the block reads a buffer that the host has already taken back.
     - high
     - An aborted message is no longer cut, and its completion waits until no
       read, payload frame or staging frame holds one of its segments. A
       dropped frame is reported, and its messages aborted, only once all its
       reads have returned, so their cursors can cut a few more segments
       first, and the completion waits for those too.
     - drops (after a message's completion no read of its buffer is issued
       and no tag of it is outstanding)
   * - L4
     - Before the first slot_sync the core's slot count is 0, frames 0 to 2
       never pass the rule of three slots ahead, and the first slots after
       every reset leave empty.
     - medium
     - The transmitter counts slots started, and frames move as soon as
       staging has room. With the build window of R2-2 the empty slots after
       a reset are defined (slots 0 to 12 after a tx reset, the first 13 after
       a core reset), and the first slot whose lead allows a frame carries
       data when its data was ready.
     - reset_core, reset_tx, reset_host, reset_all
   * - L5
     - After rst_core_n the host posts message ID 7 to the same destination
       again, it lands in the same ring entry, and an acknowledgment from
       before the reset with a high segment completes it OK before any read.
     - medium
     - Each tracker entry keeps the highest segment sent, and an
       acknowledgment beyond it changes nothing. A message ID is not reused
       while an acknowledgment for it can arrive, across rst_core_n too.
     - reset_core (a re-post right after rst_core_n with acknowledgments
       still in flight)
   * - B1
     - 3% of the tx_fclk period is 72.3 ps of setup uncertainty. Timed at
       multicycle 0 against -30 ps and at -1 against +30 ps, setup needs data
       42.3 ps before the clock edge and hold allows it no earlier than 22 ps
       before, which leaves no window.
     - high
     - Data and its forwarded clock launch on the same tx_clk edge, so period
       jitter cancels. The forwarded clocks carry 8 ps on each side, taken
       from the unchanged ±30 ps window, and the locked limits say so.
     - sign-off timing of the window at SS and FF, and the project's
       pin-window spread script per lane
   * - B2
     - The transfer's budget ignored fill priority.
     - high
     - Merged into L1.
     - burst
   * - B3
     - The ceiling of 100,000 cells lets synthesis produce 150,000.
     - medium
     - None. The ceiling stays at twice the estimate, because synthesis
       settings alone move the count by half. The planned size is held by the
       project's own cell count against 50,000 instances, with DESTINATIONS
       set within 40 to 64 to come nearest it.
     - the cell count record in runs/, at the first synthesis and every one
       after
   * - B4
     - Nothing bounded clock skew or insertion delay, and the slot_sync
       latency goal read only the workload run.
     - medium
     - The latency goal bounds the worst value of every run. Skew (80 ps) and
       insertion (350 ps) in each domain are measured by the project's own
       script over every register and macro clock pin, because sign-off's
       figures cover only one level's registers.
     - the skew and insertion script at SS and FF on every routed run, shown
       once to fail on a bad input
   * - B5
     - The staging column overlapped the tracker, and an 8 um gap between the
       payload SRAMs left short rows without taps.
     - medium
     - The payload SRAMs are abutted, the staging files form one abutted
       column, the tracker sits in the north-east corner, and every gap is
       zero or at least 15 um.
     - CI's floorplan check (overlap, gaps, orientation, pin sides), and
       check_placement with the tap rule at every placement
   * - O1
     - A destination with 32 consecutive slots and a stream of 1 KB messages
       fills its four ring entries with messages that wait for
       acknowledgments. desc_ready falls for every destination, and at best 8
       of the 32 slots carry data.
     - high
     - A ring entry is freed when its message's last segment is cut. Tracker
       entries come from a free pool of 256, and the header and the
       acknowledgment carry the 8-bit tracker index. Completions leave in the
       order messages finish.
     - calendar (one destination with a long run of slots and one-slot
       messages, every slot full), backpressure (one ring full while the
       other destinations keep flowing)
   * - O2
     - A move that starts inside its window but ends after the read-ahead is
       counted as moved by the core while the slot leaves empty, so its
       messages neither complete nor abort.
     - high
     - Each frame is decided once, by the transmitter if it reached staging
       and by the core if it did not. The transmitter reports sent or not
       sent with the finished count.
     - burst, with the check in every run that each message ends in exactly
       one completion
   * - O3
     - Frames built at most 15 ahead and moved only 3 ahead leave three
       payload frames idle, so a constant host latency of 600 ns aborts every
       frame.
     - medium
     - Frames are built up to 16 slots ahead, from a pool of 16 payload frames
       freed on the move. The host latency budget is stated with the joint
       bound.
     - workload (constant host latency at the bound, every slot full)
   * - O4
     - With a fast host, frame 113 is three ahead at slot 100 and overwrites
       staging entry 1, which still holds slot 101.
     - medium
     - Staging is a four-frame FIFO with Gray pointers, and a move waits for
       room.
     - random (host latency from a few cycles up to the bound, every slot's
       payload checked against the model)
   * - O5
     - A frame dropped with reads outstanding never returns to the pool, and
       the timeline stalls after 16 drops.
     - low
     - A dropped frame returns to the pool with its last read, and a slot
       whose frame could not be built in time leaves empty.
     - drops (more than 16 dropped frames, then full throughput)
   * - O6
     - The staging files take one 64-bit word a cycle, so a move is 32 write
       cycles, not 16 reads. Fill then has 104 of the 146 cycles, not 120, and
       a frame whose last beat lands 110 cycles into the window is dropped at
       full load.
     - high
     - A move is budgeted at 32 staging writes plus one cycle a fill beat,
       with 11 cycles of pipeline for a run of overlapped moves and the
       pointer crossing, and the host bound is derived from that.
     - burst, at exactly the bound
   * - O7
     - A duplicate acknowledgment reads entry e, intake then initializes e for
       a new message, and the acknowledgment's write-back restores the old
       state, so the new message never completes.
     - medium
     - Every update of a tracker entry passes one read, update and write-back
       pipeline with an address-match bypass, in the order given in the
       interface specification, section 8.
     - acks (duplicate acknowledgments while the entry is freed and reused,
       and intake and acknowledgment to one entry in adjacent cycles)
   * - O8
     - fakeram7_256x32 has no write mask, so a byte write to one slot entry
       overwrites the other three entries of its word.
     - low
     - Byte and halfword writes are merged in clk_core by a read and a write
       that no timeline read can split.
     - calendar (byte, halfword and word writes while the timeline scans)
   * - R2-1
     - Message IDs were unique per destination only. Message 7 of destination
       3 completes, its tracker entry goes to message 7 of destination 5, and
       a late acknowledgment of the first message advances the second.
     - high
     - The ID rule is block-wide. An acknowledgment acts only when both index
       and ID match a live entry, and the free pool hands out the least
       recently freed entry first.
     - acks (equal IDs on two destinations one after the other, within the
       rule)
   * - R2-2
     - Only the upper lead was bounded. After tx_rst_n the slot count
       restarts at 0 and slots 0 to 15 are built at once, most with a lead of
       a few slots, and a destination that becomes busy late gets a frame just
       before its slot. No host within its latency bound can fill such a
       frame, so messages abort under a host that keeps the contract. Frames
       built before the reset also carry slot numbers that no longer apply.
     - high
     - A frame is built only while its lead is 14 to 16 slot starts. A slot
       with a shorter lead leaves empty and its messages stay queued. Frames
       built before a tx reset are aborted.
     - reset_tx and reset_all (slots 0 to 12 empty, slot 13 the first with
       data), calendar (a destination that becomes busy late)
   * - R2-3
     - Latency and burst were bounded separately. A host that meets each
       bound alone, returning at its full latency and then in a burst within
       the burst bound, still leaves a frame built at the lowest lead no time
       for its move.
     - high
     - One joint bound, in which every read returns within T of its request
       and fill beats are at most B in any W cycles. T, B and W are derived
       together, with the outcome beyond them, in the interface
       specification, section 7.
     - workload at the latency bound, burst at and beyond the bound
   * - R2-4
     - A message whose acknowledgments are lost holds its tracker entry for
       good, and intake stops once all 256 are held. An abort by index alone
       could also hit an entry that has been freed and reused.
     - medium
     - The ABORT register names the tracker index and the message ID, aborts
       a live, fully cut message with that ID through the normal abort path,
       and is ignored otherwise.
     - acks (ABORT of a fully cut message, of a reused entry and of a
       message still being cut)
   * - R2-5
     - A short last segment leaves the rest of its payload slot holding an
       earlier frame's bytes, and an absent segment's words hold whatever
       staging held. Stale host data goes out on the wire, and no model can
       predict the CRC.
     - medium
     - Transfer writes zeros beyond each segment's byte count and for absent
       segments, and each CRC covers all 256 bytes sent.
     - random and workload (lengths that are not multiples of 64, payload
       and CRC compared with the model)
   * - V1
     - tx_rst_n repeats every few slots under full load. Every reset voids
       the frames built before it, whose reads are still owed, and makes
       frames 13 to 15 buildable at once, so the reads asked in a window
       exceed the joint host bound (7,188 beats where 7,150 were allowed).
     - medium
     - tx_rst_n must stay high for at least 2,880 tx_clk cycles (80 slots)
       between two assertions, derived in the interface specification,
       section 9.1.
     - reset_tx (resets at the minimum spacing, the bound checked throughout)
   * - V2
     - A minimum-length tx reset falls entirely inside a frame build. The
       timeline reset its slot count only in its scan state, returned at the
       old slot plus one with the new count at 0, and built nothing until the
       count caught up, so slots from 13 on left empty while messages waited.
     - high
     - A sticky restart flag zeroes the slot count when the timeline next
       scans, and holds the calendar read for that cycle.
     - reset_tx and reset_all (tx resets at the minimum length in every
       state of the timeline)
   * - V3
     - The scan chains end on flops that hold no reset, so scan_out was
       unknown in operation in a four-state simulation of the netlist, where
       the RTL ties it low.
     - low
     - Each chain leaves through an AND with test_mode, inserted with the
       chains.
     - the project's four-state simulation of the netlist
   * - V4
     - The project's pin-window script read a lane pin's late data against
       the late tx_fclk edge and early against early, so the 5% derate on
       the unshared cells cancelled, and it read 13.9 ps where sign-off's
       OCV analysis read 28.2 ps on the worst pin of run signoff-02.
     - medium
     - Late data is read against the early clock edge and early data against
       the late one, with the common path's pessimism removed and the 8 ps
       uncertainty kept as its own term.
     - the pin-window report of each run, which fails when the script and
       sign-off differ by more than 1 ps on any lane pin (within 0.001 ps in
       signoff-04)
   * - V5
     - The clk_core to tx_clk crossings were bounded by the capture period
       (1,204.7 ps), but the staging Gray write pointer changes every
       888.9 ps, so its bits could arrive out of Gray order.
     - medium
     - Every crossing is bounded by the shorter of its two periods, with the
       reason beside each constraint.
     - sign-off's crossings and exceptions checks (signoff-04)
   * - V6
     - cpl_ready held low while frames are voided by a tx reset or dropped by
       a late host. A not-sent outcome that would finish its message waited
       for room in the completion queue and held every outcome behind it, the
       release of staging entries, the walk after the reset and the drops.
       Sent outcomes were recorded about 142 cycles after their trailers, so
       acknowledgments taken in between changed nothing and their messages
       never completed.
     - high
     - Every frame outcome is taken without waiting for room. A not-sent
       outcome that would finish its message while the queue is full sets
       a second-look bit in that tracker entry, and the message finishes
       when a walk over the used entries reaches it once room opens.
     - backpressure (completion queue held: cpl_ready low across a tx reset,
       every slot from 13 on full, and messages acknowledged once each
       completing)
   * - V7
     - One frame in 30 has its last read held back to near its slot start. The
       frames behind it moved in slot order only after the core saw the
       previous slot start, too late for the read-ahead point, so the next 11
       to 22 frames were discarded although their reads had long returned.
     - high
     - A frame with a read still outstanding 29 cycles after the core sees
       slot f-3 start is dropped without a move. Under the bound every frame
       can start its move at least 0.2 cycles before that deadline. A late
       frame that is still moved starts at most 2.2 cycles after such a frame
       could, which leaves every move behind it at least 2.0 cycles of slack
       (the interface specification, section 7.3).
     - late (late frame: the last beat from 70 cycles before to 30 cycles
       after the slot start, only the late frame lost)
   * - V8
     - Power-up from a random state with every reset pin low and every clock
       running. The core ran from its power-up state until the domain reset
       had passed its synchronizer and pipeline, up to 12 clk_core cycles,
       and handed over read requests and completions and took descriptors
       and acknowledgments while rst_core_n was low.
     - high
     - rst_core_n gates desc_ready, rdreq_valid, ack_ready and cpl_valid at
       the ports, and the matching desc_valid, rdreq_ready, ack_valid and
       cpl_ready, timed by the reset's bound of one clk_core period.
     - every run (power-up port judgement from the first clk_core edge, and
       in the core resets of reset_core, reset_all and acks), on the RTL from
       zeros, on the RTL from three random starts and all ones (the random
       start simulation check, 48 runs, which fail 48 of 48 with the gate
       taken off a copy of the RTL), and in gatesim's reruns of both
       netlists from random starts and all ones
   * - V9
     - Intake and the cursors busy, as in backpressure. Initializations, cuts
       and second looks ranked above frame outcomes in the tracker, and a
       burst of them held a sent outcome 35.45 cycles after its trailer had
       left the pins, against the 32 cycles within which an acknowledgment
       must count.
     - medium
     - Frame outcomes take turns with cuts, links and initializations, so at
       most one other update falls between two outcomes. A sent segment is
       then recorded within 23.4 cycles of its trailer, or within 60 cycles
       when the outcomes of dropped frames are ahead of it, and an
       acknowledgment waits while any outcome is held or queued, so one
       presented 32 or more cycles after the trailer always counts (the
       interface specification, section 6.4).
     - late (dropped ahead: two dropped frames of four one-segment messages
       whose last reads return around a sent frame's trailer, and one
       acknowledgment of the sent message 32 to 44 cycles after its trailer,
       which must complete it, then three dropped frames with the
       acknowledgment at 32 cycles) and backpressure (messages acknowledged
       once, 40 to 80 cycles after their trailer)
   * - V10
     - The mends of rows V6 to V9 grew the synthesized cells to 52.68% of
       the frozen core at the start (run signoff-21), against the 52% of the
       statement of work. The 256 second-look flags, with their set and clear
       decoders and the lowest-index search, were most of the growth.
     - medium
     - Each tracker entry keeps its second-look request in a spare bit, and
       a walk reads the used entries in index order in the port's spare
       cycles while one waits and the completion queue has room. The start
       is 52.14%.
     - backpressure (completion queue held, as in row V6), the floorplan
       check of the CI and runs signoff-23 and signoff-24
   * - V11
     - cpl_ready low, a message dropped while five completions wait, so it
       waits for its second look, then rst_core_n. Twelve descriptors later
       take the entries again, and another message waits for its second look.
       Its initialization met the old request bit in the entry and counted a
       request down that had never been counted, so the count of waiting
       requests wrapped, later reached zero with a request still set, and the
       walk stopped. The message never completed and FREE_ENTRIES stayed at
       255. The SRAM's power-up content could do the same.
     - high
     - An initialization no longer counts a request bit left in the entry it
       overwrites, so the count equals the requests set since rst_core_n,
       whatever the SRAM held before (the interface specification, section
       6.5).
     - reset_core (the case as described, with every completion and
       FREE_ENTRIES checked once cpl_ready rises); random starts of the RTL
       and both netlists
   * - V12
     - A tx reset voids eight or more built frames, and sixteen descriptors
       arrive at once. The walk reports the voided frames' outcomes while
       intake initializes the new messages, and both ranked above cuts in the
       tracker, so the first frame after the reset presented its last read
       up to 31.5 cycles after slot 0 started and was dropped although its
       host returned every read within the bound. The build's working figure
       of 16 cycles also left out the loads of further messages, so a frame
       of four short messages built at its latest could not meet it with any
       ranking.
     - high
     - The cuts of one message in one frame gather into one tracker update,
       and frame outcomes take turns with cuts, links and initializations,
       so a build waits at most one cycle at each change of message. The
       working figure is now counted step by step, and T is set from it at
       431 ns, which keeps every slack of the derivation (the interface
       specification, sections 6.4, 7.2 and 7.3).
     - reset_tx (six tx resets with the first frame's reads held to T, and
       seven with four short messages a destination, the first pulse one
       tx_clk cycle later each time), calendar (65 ENABLE writes across a
       slot with four short messages a destination, and 71 descriptors
       offered across the moment the cursor looks for the next message) and
       the build check of every run, which fails a frame whose last read is
       presented later than the working figure allows
   * - V13
     - Run signoff-31, slot_sync latency check on the final netlist in
       Icarus, run 1 (a tx reset in traffic). The tracker's cut_count has
       no reset, and the synthesized next state of its bit 1 reduces to
       QN & ~QN in a load cycle, which Icarus makes unknown. Each cut adds
       the unknown to its entry's outstanding count, and once the tx reset
       drops frames it reaches the tracker SRAM's enable and tx_valid. The
       RTL and sign-off's gatesim from random starts pass.
     - low
     - cut_count and cut_last are reset with the tracker, so their value
       is known from the first edge after reset. The design was correct for
       every start value (a probe run that forced the D net to its exact
       value passed).
     - the slot_sync latency check on the final netlist (failed on
       signoff-31, passes on signoff-32)
   * - S1
     - The interface specification left seven points open or inexact: the
       order of an ABORT against acknowledgments, an ABORT write held by a
       full completion queue, the outcome of the frame on the wire at a tx
       reset, the build order and places of a frame's segments, when a frame
       holds fewer than four segments, the AHB outputs in the first cycles of
       hresetn, and the outputs at power-up.
     - low
     - Each point now states the outcome, or that the order is free, as the
       RTL already behaved.
     - acks (a second ABORT write held in its data phase while the first
       waits for completion-queue room); the other points need no new run,
       since the RTL did not change for them
   * - S2
     - A tx reset voids built frames, and the walk reports their outcomes
       while slot 13 is built. The outcome of the frame holding the next
       segment of a long message stops that message in the cycle in which
       the build reads its cursor entry, before any segment of it is cut,
       and four single-segment messages not yet loaded fill the frame. The
       cursor drops the working copy and reads the entry again, so the last
       read comes 27.3 cycles after slot f-13 starts (counted cycle by cycle
       from the RTL), beyond the working
       figure of 26 cycles, which the specification had excepted for builds
       with a stopped message (6 cycles more).
     - medium
     - The working figure is counted with the stop as 28 cycles, and the
       latency limit of the host bound falls to 449.0 ns, above T = 431 ns.
       The least slack of the moves falls to 3.7 cycles, and a frame within
       the bound can start its move 0.2 cycles before the earliest read
       deadline, so no frame within the bound is dropped (the interface
       specification, sections 7.2 and 7.3).
     - the build check of every run, whose limit is the working figure. A
       probe variant of reset_tx that stopped a long message in the entry
       read of the first build after each tx reset measured 18.3 cycles,
       since that build began about 7 cycles before its latest. No run
       reaches the stopped build at its latest, which needs a build that
       waited for a free payload frame whose drop report stops the message.

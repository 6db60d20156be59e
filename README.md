# JAMBU-TXSEG

JAMBU-TXSEG is the scheduled RDMA transmit segmenter of one 200G fabric port,
implemented flat in ASAP7 at 1.125 GHz (level and top module `txseg`). Message
descriptors enter per-destination queues, a slot calendar names the destination
of every fabric slot, and each slot's four 256-byte segments are read from host
memory 14 to 16 slots ahead, staged into the lane clock and sent as one 36-word
slot on four 64-bit DDR lanes with forwarded clocks. Acknowledgments retire the
segments and one completion leaves per message. The block holds nine SRAM
macros and three asynchronous clocks (clk_core, tx_clk, hclk).

![Final layout of run signoff-32 (release 1.2), a clean build of commit 98ed890](runs/signoff-32.png)

The specification is in `doc/` (plan, interface, design review, integration
notes) and the run records in `runs/` (run log: runs/index.rst).

## Targets

The figures below come from run signoff-32 (release 1.2, a clean build of
commit 98ed890 from an empty build folder: final layout, sign-off with
`--record`, and `make own`) unless the source says otherwise. Timing, power and IR figures
rest on the SRAMs' abstract, typical-only views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS | 0 ps at sign-off | +11.8 ps at registers (rdrsp_data[221]), +9.6 ps at the lane outputs (tx_data0[53]) | signoff-32, sign-off |
| Hold, FF | 0 ps at sign-off | +6.3 ps (func), +6.3 ps (shift) | signoff-32, sign-off |
| Pin window per lane, SS and FF | ±30 ps (less sign-off's 8 ps uncertainty) | SS -14.0 to +12.4 ps (margin +8.0), FF -9.5 to +8.6 ps (margin +12.5) | signoff-32, own script; sign-off passes |
| Lane-to-lane tx_fclk skew | 120 ps | 27.0 ps (SS), 20.8 ps (FF) | signoff-32, own script |
| Skew per domain | 80 ps | 61.1 ps clk_core, 44.3 tx_clk, 5.2 hclk (SS); 54.8, 36.2, 5.2 (FF) | signoff-32, own script |
| Insertion per domain | 350 ps | 295.7 ps clk_core, 174.5 tx_clk, 72.2 hclk (SS, latest pin) | signoff-32, own script |
| West port registers against their aims | 10 ps (plan, section 8.1) | request and response -5.0 ps (SS) from the mean on average, -1.7 and -1.5 ps (FF), every register within 10 ps of its aim | signoff-32, own script |
| Clock-pin slew, typical | 60 ps (sign-off, ASAP7) | 44.2 ps | signoff-32, sign-off |
| Signal slew | 320 ps (sign-off) | no miss (worst 275 ps) | signoff-32, sign-off |
| slot_sync to header at the pins | 4 tx_clk cycles | 3 cycles on the RTL and on the zero-delay, SS and FF final netlists, in every header | signoff-32, own script |
| Slot period at full load | 36 tx_clk cycles | 36 | signoff-32, bench |
| SLVT share | 28% | 3.44% of cells | signoff-32, own script |
| Outline | die 33,114.1 um2, 1.58 to 1.62 tall | 33,114.1 um2, 1.591; starting utilization 52.12% against the plan's 52% ± 0.5 | signoff-32, sign-off and own script |
| Routing layers | M1 to M7 | M2 to M7, no overflow, no routing violation | signoff-32 |
| DRC | no violation | none in the 69 of 345 windows that the deck ran | signoff-32, sign-off |
| Placed instances | about 50,000 | 60,194 placed cells at sign-off | signoff-32, sign-off |
| Static IR drop per rail | 3% (plan's block share 1.0%) | 0.72% (5.07 mV) VDD, 0.80% (5.57 mV) VSS | signoff-32, sign-off |
| Power, typical corner | none set | 81.5 mW, 12.7 mW of it in the clock network | signoff-32, sign-off |
| Coverage, lines and branches | 90% | 99.76% lines, 99.61% branches | signoff-32, sign-off |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 18 of 20 in control logic (90%); the four survivors have written arguments (JAMBU-TXSEG surviving mutants) | signoff-32, sign-off |
| Testbench from random power-up states | every run | 48 of 48 runs on the RTL (12 runs, three random starts and all ones); every run on both netlists in sign-off's gatesim | signoff-32, own script and sign-off |

## Status

Release 1.2 is run signoff-32, a clean build of commit 98ed890 with the
flow of signoff-28 (M5 straps every 3.6 um). It ended in SIGNOFF PASS (27
passed, recorded) and passed all ten own checks. `make release` on that
layout ended in SIGNOFF PASS with 28 passed (record 19 of 19), and `make
handoff` built every view and read each one back. Release 1.1 was run
signoff-27 (RTL of e71cfce, flow of 010c516), and release 1.0 run
signoff-05 (RTL of 84a863e, flow of 115d418). The runs and their records
are listed in the run log (runs/index.rst).

The RTL mends five faults found with input that the interface
specification allows, and the record time of sent segments, each a row of
the design review (V6 to V9, V11 and V12) with a testbench check that fails
on the RTL before its mend. The tracker behaves as follows (interface
specification, sections 6.4 to 6.6 and 7).

- Every frame outcome is taken at once. A message that an outcome would
  finish while the completion queue is full is marked for a second look
  by a bit in its tracker entry, and a walk over the used entries finishes
  it once room opens. The count of waiting second looks equals the bits
  set since rst_core_n, whatever the tracker SRAM held before, because an
  initialization does not count the bit it overwrites.
- The cuts of one message in one frame gather into one tracker update.
  Frame outcomes rank first but yield once after each grant while a cut,
  link or initialization waits, so a build waits at most one cycle at each
  change of message. The build's working figure is 28 cycles, counted with
  a message stopped as the build reads its cursor entry, and the host
  bound T is 431 ns.
- A frame whose reads have not all returned by its read deadline is
  dropped without a move, and the frames behind it keep their slots.
- rst_core_n gates the clk_core handshake ports from the first edge.

Each layout is rebuilt by the flow at its commit, and no ECO script or
metal patch belongs to one layout alone (release 1.0: 115d418; release 1.1:
010c516; signoff-28, signoff-31 and release 1.2: the flow of e8a4f8a, which
98ed890 keeps). Later commits change documents and the testbench's build
limit only.

RTL freeze: the RTL was frozen at commit 84a863e. It changed since at
974dd6a, 26bbf0d and d43fa0b for the failing cases of rows V6 to V9 of the
design review, at e71cfce for the starting utilization that the floorplan
check failed (row V10), at eac0765 for the failing cases of rows V11 and
V12, at 4249979, where a declaration moved ahead of its first use because
Icarus Verilog rejected the RTL in the own four-state and slot_sync checks
of signoff-30, and at 98ed890, where the tracker's cut count gets a reset
because the own slot_sync check failed on signoff-31's netlist (row V13).
Any further change needs a reason from a report, a review or a failing
test. The outline is a die of 144.288 x 229.500 um (33,114.1 um2) around a
core of 142.128 x 227.340 um.

Closed:

- The tracker's two faults of rows V11 and V12: the second-look count
  across rst_core_n and from any SRAM content, and frame builds behind
  outcomes and initializations. The reset_core, reset_tx and calendar runs
  check them, and each check fails on the RTL before the mend. The build
  check of every run fails a frame whose last read comes later than the
  working figure (worst build 21.7 cycles after ENABLE and 18.1 cycles
  after a tx reset, against 28).
- The working figure covers a build in which a message is stopped (row
  S2): 27.3 cycles counted from the RTL, within the 28 from which T and
  the read deadline's margin are derived.
- The own slot_sync check on the final netlist (row V13): every header at
  3 tx_clk cycles on the zero-delay, SS and FF netlists of signoff-32.
- Sign-off of release 1.2: SIGNOFF PASS with setup +11.8 ps on registers
  and +9.6 ps at the lane outputs at SS and hold +6.3 ps at FF.
- IR drop within the plan's 1.0% block share (0.72% VDD, 0.80% VSS).
- Starting utilization 52.12%, within the plan's 52% ± 0.5.
- West port registers: the ECO trims their taps on the routed extraction
  (three tap cells swapped in signoff-32), and the own west-ports check
  passes.
- Power-up judgement of the clk_core handshake ports from random start
  states: 48 of 48 runs on the RTL, and every run in sign-off's gatesim on
  both netlists.
- DRC: no marker in the deck's windows. Electrical: no slew, capacitance or
  fanout miss.
- Specification, review table, reference model and testbench. Coverage,
  mutants, gatesim, rtl and equivalence pass (see the table).

Open:

- Branch coverage misses two tracker branches. Line 303 is a link that
  supplies the head pointer while the last listed entry is popped, and
  line 595's else is a second look that finds its message with segments
  outstanding again. No run reaches either.
- The case in which an initialization takes the held cut with it (an
  intake that overwrites the held cut's entry) was reached in 7 rounds of
  a probe build that counted it. The committed descriptor_join run offers
  descriptors across that moment in 71 rounds but does not count the case
  itself, so a timing change could move the sweep off it unseen. The same
  holds for the three-frame rounds of the dropped-ahead check, which do not
  count the not-sent segments ahead of the sent frame.
- The stopped build at its latest (27.3 cycles after slot f-13 starts) is
  counted from the RTL but reached by no run. A probe variant of reset_tx
  that stopped a long message in the entry read of the first build after
  each tx reset measured 18.3 cycles, since that build began about 7
  cycles before its latest. With the working figure of 28 cycles, a frame
  within the bound can start its move only 0.2 cycles before the earliest
  read deadline (interface specification, section 7.3).
- The reset gate's crossings (rst_core_n into the registers behind the four
  gated handshake inputs) are listed to sign-off as scheme "other", with
  their reason, and sign-off does not verify them structurally.
- The response paths' hold comes from a delay cell after each response
  port buffer, not from the clock, because hold at FF with the derates on
  both clock paths would need their registers about 26 ps before the mean.
- Placement does not repeat exactly: optimize_mirroring can set two
  registers' orientation differently from run to run. The tree stage
  resets every cell to its row's orientation, so the layout after it
  repeats.
- The ECO does not route only what it changed. It routes the signal nets
  of the whole block again, keeping the clock nets' wires but those of the
  clock pins, and its hold buffers are chosen before their nets have wires.
  Its routing has lost up to 6.5 ps of hold and 6.3 ps of setup in earlier
  runs, and the ECO check stops a build with less than 3 ps of setup or
  1 ps of hold. In signoff-32 it lost 1.7 ps of hold (+8.0 ps before,
  +6.3 ps after) and 5.1 ps of setup.
- Static IR drop is judged with the supplies fed over the block's M7 pins.
  Fed only at the crossings of an assumed chip M8 grid, an analysis outside
  the flow read about 10.8 mV on VDD for an earlier layout, so the chip's
  grid must be checked with the block's drop added.
- The DRC deck samples 69 of the die's 345 windows per draw.

## Hand-off views

`make handoff` writes these into build/txseg/handoff. They are not
committed.

| View | File | Read back by |
|---|---|---|
| Layout, merged with the kit's cells | txseg.gds | KLayout |
| Abstract with pins, obstructions and the M7 supply pins | txseg.lef | OpenROAD |
| Netlist, without and with physical-only cells | txseg.v, txseg_physical.v | OpenSTA |
| Parasitics of the routed layout | txseg.spef | OpenSTA |
| Timing models, functional mode, SS and FF | txseg_SS.lib, txseg_FF.lib | OpenSTA |
| Constraints for integration, func and shift | txseg_func.sdc, txseg_shift.sdc | OpenSTA |

The integration notes (doc/integration.rst) describe how each view was
made and what the chip must provide.

## Tools

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog and KLayout.
It uses only the ASAP7 kit as installed. The design is flat, so sign-off's
timing is the flat timing of the whole block.

## Use

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan and placement into build/txseg |
| `make cts`, `grt`, `route`, `eco` | clock trees (with the west port registers' own taps) and repair, global route, detailed route, then the timing and slew ECO on the routed database, which first trims the west taps on the routed extraction by threshold-voltage swaps, keeps the clock nets' wires, routes the signal nets again along their global routes and stops the build unless 3 ps of setup and 1 ps of hold remain (eco_check), and threshold-voltage swaps of the last setup misses (stage eco_vt, no routing) |
| `make finish` | fill, final database, netlist, parasitics and GDS |
| `make signoff` | every stage, then `signoff run` on the whole design and the project's own checks (`RECORD=--record` writes the run's figures to runs/signoff.csv) |
| `make release` | sign-off's release bars on the final layout, after a recorded run |
| `make own` | the project's own checks on the final database (clock trees, lane pin window, west port registers' clock against their aims, cells and outline, scan shift, four-state, slot_sync latency) and on the RTL (four-state, slot_sync latency, the testbench from random power-up states) |
| `make random_start` | the testbench on the RTL from three random power-up states and from all ones (tests/sim/README.rst) |
| `make check` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make handoff` | hand-off views from the final database into build/txseg/handoff, each read back once |
| `make pin_window_report RUN=... COMMIT=...` | the lane pin-window report of a run for runs/, from the own checks and sign-off |

Each stage saves a database under build/txseg and is redone only when the
content of its inputs changes. The thread count is pinned at 14
(`NUM_CORES`). The test command, which CI runs, is:

    make ci

It runs `make function`, `make random_start`, `make check` and `make early`.

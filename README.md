# JAMBU-TXSEG

JAMBU-TXSEG is the scheduled RDMA transmit segmenter of one 200G fabric port,
implemented flat in ASAP7 at 1.125 GHz (level and top module `txseg`). Message
descriptors enter per-destination queues, a slot calendar names the destination
of every fabric slot, and each slot's four 256-byte segments are read from host
memory 14 to 16 slots ahead, staged into the lane clock and sent as one 36-word
slot on four 64-bit DDR lanes with forwarded clocks. Acknowledgments retire the
segments and one completion leaves per message. The block holds nine SRAM
macros and three asynchronous clocks (clk_core, tx_clk, hclk).

![Final layout, run signoff-03](runs/signoff-03.png)

The specification is in `doc/` (plan, interface, design review, integration
notes) and the run records in `runs/`.

## Status

The design is **not signed off**: no `signoff` run has ended in SIGNOFF PASS.

The latest full build, signoff-03 (flow of commit 3655490 on the frozen RTL
of commit 84a863e), ran `make signoff RECORD=--record` through detailed
routing (no violation, 60 minutes). Its ECO repaired 14 cells but its
incremental detailed routing reported 1.66 million violations in the first
pass and was stopped, so fill, GDS, `signoff run signoff/txseg.toml` (func
and shift, SS, TT and FF) and `make own` ran by hand on the routed database
without the ECO. The verdict is SIGNOFF FAIL: 23 checks passed, and
crossings, slack, clocks, electrical and goals failed. The crossing was an
unlisted entry of the configuration, since fixed and passing on the same
layout, and the clocks failure was a pending row from signoff-02 under which
nothing failed any more. What still fails stands in signoff/pending and is
listed under Open below. The build also had the wrong outline (see Open), so
its figures are not those of the frozen outline.

RTL freeze: the RTL is frozen at commit 84a863e. From there on an RTL change
needs a reason from a report, a review or a failing test. The frozen outline
is a die of 144.288 x 229.500 um (33,114.1 um2) around a core of
142.128 x 227.340 um, which the floorplan now takes as a fixed figure.

Closed:

- Specification, review table, reference model and testbench. Sign-off's
  bench check passes 16 of 16 items and gatesim passes on the synthesis and
  final netlists (signoff-03). Coverage is 99.50% of lines and 99.58% of
  branches. Mutants: 28 of 30 caught and 17 of 20 in control logic; of the
  five survivors, four have a written argument that no input sequence makes
  them visible at the ports (tb/mutants.rst), and mutant 96 has neither a
  test nor a strict argument (listed under Open).
- RTL against the final netlist (sign-off's rtl check) passes, with 33 of
  45,398 compare points resting on random cycles (the segment CRC).
  Synthesis keeps the RTL's register names (flow/synth_names.tcl, -nofsm).
- clk_core setup at SS: +9.3 ps at sign-off; every other setup and hold
  check passes but one hold path (Open).
- Lane pin window under sign-off's 5% OCV: output setup and output hold pass
  at SS and FF. The own pin-window script now reads the window as sign-off
  does (late data against the early tx_fclk edge) and agreed with sign-off's
  slack within 0.001 ps on every lane pin of signoff-02.
- Clock trees: insertion and skew within the specification in every domain
  at SS and FF (own script), and clock-pin slew at TT 44.7 ps (sign-off).
- 40 destinations, which come nearest 50,000 placed instances (60,762 placed
  cells at sign-off in signoff-03).
- Static IR drop 1.25% per rail from the block's M7 pins against the
  specification's 3% (sign-off; an estimate on the SRAMs' abstract power).
- The project's own checks, each seen to fail on a bad input: scan shift,
  four-state simulation, slot_sync latency on the RTL and the final netlist
  with SS and FF layout delays (tests/sim), clock skew and insertion, lane
  pin window, cells and outline (tests/timing), and the floorplan and scan
  check (tests/check_floorplan.tcl). All passed on signoff-03's final layout
  except the slot_sync latency simulation of the netlist (Open).
- Hand-off views: `make handoff` builds and reads back every view; it was
  run on signoff-02's final layout, not yet on a signed-off one.

Open (each failing sign-off item a row in signoff/pending):

- Slew over 320 ps on 66 scan-enable pins of cursor registers at SS (worst
  408.3 ps; 45 at TT, 46 at FF) and hold -3.96 ps on one scan path at FF.
  Both are what the ECO repairs after routing, and the ECO's routing does
  not yet work on the full block (cause not found, runs/signoff-03.rst).
- Die area of signoff-03: 33,165.5 um2 against the goal of 33,114.1 um2. The
  floorplan sized the core from the new synthesis; it now takes the frozen
  core as fixed, and the floorplan check fails on signoff-03's placement and
  passes on the new floorplan, but no full build has run with it.
- No hands-free build from a clean checkout: signoff-03 ran its last stages
  by hand after the ECO was stopped, in a build folder whose early stages a
  `make check` had rebuilt meanwhile (the run record says how).
- The plan gives the block 1.0% of the IR-drop budget; signoff-03 reads
  1.25% per rail (signoff-02 1.01%), within the specification's 3%.
- The slot_sync latency simulation fails on signoff-03's final netlist,
  without delays as well as with SS and FF delays: about 3.87 us into each
  run a frame appears in a slot with nothing staged and tx_valid goes
  unknown. The RTL passes with every latency at 3 tx_clk cycles, and so did
  signoff-02's netlist. The cause is not found; sign-off's gatesim and the
  four-state check pass on the same netlist.
- Mutant 96 (tx_transmitter.sv:148) survives: it moves the discard of a late
  frame by one tx_clk cycle, which the specification leaves free.

## Targets

The figures below come from run signoff-03 (flow of commit 3655490 on the RTL
of commit 84a863e, final layout without the ECO, outline 144.342 x 229.770
um) unless the source says otherwise. Timing, power and IR figures rest on
the SRAMs' abstract, typical-only views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup, SS | 0 ps at sign-off | +9.3 ps | signoff-03, sign-off |
| Hold, FF | 0 ps at sign-off | **-3.96 ps** (1 scan path) | signoff-03, sign-off |
| Pin window per lane, SS and FF | ±30 ps (less sign-off's 8 ps uncertainty) | SS -13.9 to +12.7 ps (margin +8.1), FF -9.6 to +9.0 ps (margin +12.4) | signoff-03, own script; sign-off passes |
| Lane-to-lane tx_fclk skew | 120 ps | 44.7 ps (SS), 40.0 ps (FF) | signoff-03, own script |
| Skew per domain | 80 ps | 70.9 ps clk_core, 48.6 tx_clk, 3.1 hclk (SS); 57.3, 41.8, 2.9 (FF) | signoff-03, own script |
| Insertion per domain | 350 ps | 283.3 ps clk_core, 173.4 tx_clk, 68.7 hclk (SS) | signoff-03, own script |
| Clock-pin slew, typical | 60 ps (sign-off, ASAP7) | 44.7 ps | signoff-03, sign-off |
| Signal slew | 320 ps (sign-off) | **408.3 ps, 66 pins at SS** | signoff-03, sign-off |
| slot_sync to header at the pins | 4 tx_clk cycles | 3 cycles on the RTL; **the netlist runs fail** (Open) | signoff-03, own script; 3 cycles on signoff-02's netlist with SS and FF delays |
| Slot period at full load | 36 tx_clk cycles | 36 | signoff-03, bench |
| SLVT share | 28% | 2.5% of all cells | signoff-03, final report |
| Outline | die 33,114.1 um2, 1.58 to 1.62 tall | **33,165.5 um2**, 1.592 | signoff-03, sign-off |
| Routing layers | M1 to M7 | M2 to M7, no overflow, no routing violation | signoff-03 |
| Placed instances | about 50,000 | 60,762 placed cells at sign-off | signoff-03, sign-off |
| Static IR drop per rail | 3% (plan's block share 1.0%) | 1.25% (8.77 mV) | signoff-03, sign-off |
| Power, typical corner | none set | 81.4 mW, 12.8 mW of it in the clock network | signoff-03, sign-off |
| Coverage, lines and branches | 90% | 99.50% lines, 99.58% branches | signoff-03, sign-off |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 17 of 20 in control logic (85%) | signoff-03, sign-off |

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
| `make cts`, `grt`, `route`, `eco` | clock trees and repair, global route, detailed route, timing and slew ECO on the routed database |
| `make finish` | fill, final database, netlist, parasitics and GDS |
| `make signoff` | every stage, then `signoff run` on the whole design and the project's own checks |
| `make own` | the project's own checks on the final database (clock trees, lane pin window, cells and outline, scan shift, four-state, slot_sync latency) |
| `make check` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make handoff` | hand-off views from the final database into build/txseg/handoff, each read back once |

Each stage saves a database under build/txseg and is redone only when the
content of its inputs changes. The thread count is pinned at 14
(`NUM_CORES`). The test command, which CI runs, is:

    make ci

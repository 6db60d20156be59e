# JAMBU-TXSEG

JAMBU-TXSEG is the scheduled RDMA transmit segmenter of one 200G fabric port,
implemented flat in ASAP7 at 1.125 GHz (level and top module `txseg`). Message
descriptors enter per-destination queues, a slot calendar names the destination
of every fabric slot, and each slot's four 256-byte segments are read from host
memory 14 to 16 slots ahead, staged into the lane clock and sent as one 36-word
slot on four 64-bit DDR lanes with forwarded clocks. Acknowledgments retire the
segments and one completion leaves per message. The block holds nine SRAM
macros and three asynchronous clocks (clk_core, tx_clk, hclk).

![Final layout, run signoff-02](runs/signoff-02.png)

The specification is in `doc/` (plan, interface, design review, integration
notes) and the run records in `runs/`.

## Status

The design is **not signed off**: no `signoff` run has ended in SIGNOFF PASS.

The second full build, signoff-02, ran `make signoff RECORD=--record` from a
clean clone of the frozen design (flow of commit 999fa18; its global-route
step was run once in a separate folder with the same script, input and
thread count, see the run record). It reached a sign-off verdict: detailed
routing ended with no violation in 91 minutes, the ECO repaired timing on
extracted parasitics and routed the block again, clean, and fill, GDS,
`signoff run signoff/txseg.toml` (func and shift, SS and FF) and the
project's own checks ran on the final layout. The same `signoff` run on the
routed layout without the ECO is recorded beside it. The verdict is SIGNOFF
FAIL (23 checks passed; gatesim, rtl, slack, clocks and electrical failed);
every failing item stands in signoff/pending with its figure and cause and
is listed under Open below.

RTL freeze: the RTL is frozen at commit 84a863e. From there on an RTL change
needs a reason from a report, a review or a failing test. The frozen outline
is a die of 144.288 x 229.500 um (33,114.1 um2) around a core of
142.128 x 227.340 um.

Closed:

- Specification, review table (L1 to L5, B1 to B5, O1 to O8, R2-1 to R2-5 and
  the later V1 to V3), reference model and testbench. All eleven bench runs
  pass on the RTL (sign-off's bench check, 16 of 16 items, run signoff-02).
  Coverage is 99.75% of lines and 99.79% of branches, with four FSM default
  branches excluded with reasons. Mutants: 28 of 30 caught and 16 of 20 in
  control logic; CI runs them. Six survivors remain, which look unobservable
  at the ports.
- 40 destinations, which come nearest 50,000 placed instances (53,961
  placed and 67,461 after the clock trees and repair in signoff-02).
- The whole flow from a clean checkout to GDS: synthesis, floorplan, power
  grid, scan with eight chains, placement, clock trees with four lane taps,
  repair at SS and FF, global routing without overflow, detailed routing with
  no violation and no antenna violation, the ECO on extracted parasitics,
  fill and GDS (run signoff-02).
- Sign-off checks that pass on the final layout of signoff-02: lock,
  placement, size, structure, grid, design, crossings, lvs (metal traced to
  the cells' pins; the kit has no LVS deck), parasitics, corners, equiv,
  coverage, bench, macros, drc (69 of 345 windows, as the check draws them),
  power, mutants, routing, ir, exceptions, constrained, sdc and goals.
- Gate-level simulation: signoff-02's run failed 20 of 22 items in the
  testbench, which judged the netlists' outputs from a random start state
  before reset had reached the registers. The bench now waits for the
  power-up reset to settle (commit 8dae545); sign-off's gatesim then passed
  22 of 22 on signoff-02's synthesis and final netlists, and bench 16 of 16.
- Static IR drop: 1.01% on VDD and VSS from the block's M7 pins (sign-off;
  an estimate on the SRAMs' abstract power), within the block's 1.2% share of the specification's 3% (doc
  integration notes, section 2).
- The project's own checks, each seen to fail on a bad input: scan shift,
  four-state simulation, slot_sync latency (tests/sim), clock skew and
  insertion, lane pin window, cells and outline (tests/timing), and the
  floorplan and scan check (tests/check_floorplan.tcl).

Open (each a row in signoff/pending):

- clk_core setup at SS: -0.03 ps on one rdrsp input-port register after the
  ECO (-10.2 ps on 11 endpoints without it).
- Lane pin window under sign-off's derate: output setup -6.3 ps (128 of 403
  pins) and output hold -7.2 ps (108) at SS. The launch flop's falling output
  is 14 ps slower than the toggle flop's rising one, and the lane tap's
  66-sink net adds 8 ps of wire and 40 ps of slew at the far data flops. The
  own pin-window script reads -14.7 to +13.9 ps at SS on the same layout and
  passes; why it reads the same path about 14 ps shorter than sign-off is
  not found yet, and sign-off's figure is the one that counts.
- One net over the slew limit at SS (323.6 ps against 320 ps): the ECO
  repairs setup and hold only.
- Clock-pin slew at the typical corner: two clk_core register pins over
  60 ps, the worst at 63.2 ps (60.2 ps on one pin before the ECO).
- RTL against the final netlist (sign-off's rtl check): 119 registers'
  next states differ, 53 are undecided and 5,138 unmatched of 14,288, and 34
  macro inputs differ, in the tracker, the AHB slave, the destination rings
  and a few synchronizers. Synthesis to final netlist (equiv) passes. The
  cause is not found yet.
- clk_core insertion of 384.4 ps and skew of 91.1 ps at SS against the
  specification's 350 ps and 80 ps (own script on the final layout). Clock
  cells in SLVT gave 358.9 ps and 79.8 ps against 405.1 and 84.5 in a probe
  on the global-route database, not yet in the flow.

## Targets

The figures below come from run signoff-02 (flow of commit 999fa18 on the RTL
of commit 84a863e) unless the source says otherwise. Timing, power and IR
figures rest on the SRAMs' abstract, typical-only views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup, SS | 0 ps at sign-off | **-0.03 ps** (1 endpoint, rdrsp port register) | signoff-02, sign-off |
| Other setup and hold, SS and FF | 0 ps at sign-off | met, except the lane pins below | signoff-02, sign-off |
| Pin window per lane, SS and FF | ±30 ps (less sign-off's 8 ps uncertainty) | **output setup -6.3 ps, output hold -7.2 ps at SS** | signoff-02, sign-off |
| Lane-to-lane tx_fclk skew | 120 ps | 7.2 ps (SS), 6.7 ps (FF) | signoff-02, own script |
| Skew per domain | 80 ps | **91.1 ps clk_core**, 45.0 tx_clk, 6.5 hclk (SS); 63.7, 38.9, 6.2 (FF) | signoff-02, own script |
| Insertion per domain | 350 ps | **384.4 ps clk_core**, 247.5 tx_clk, 84.2 hclk (SS) | signoff-02, own script |
| Clock-pin slew, typical | 60 ps (sign-off, ASAP7) | **63.2 ps**, two clk_core pins | signoff-02, sign-off |
| slot_sync to header at the pins | 4 tx_clk cycles | 3 cycles, every run | testbench, 84a863e |
| Slot period at full load | 36 tx_clk cycles | 36 | testbench, workload, 84a863e |
| SLVT share | 28% | 0.2% | signoff-02, final report |
| Outline | 1.6:1 tall, 52% at start | 142.128 x 227.340 um core, 61.5% after global route | signoff-02 |
| Routing layers | M1 to M7 | M2 to M7, no overflow, no routing violation | signoff-02 |
| Placed instances | about 50,000 | 53,961 at placement, 67,461 with clock trees and repair | signoff-02 |
| Static IR drop per rail | 3% (block share 1.2%) | 1.01% VDD, 1.01% VSS (estimate) | signoff-02, sign-off |
| Power, typical corner | none set | 74.0 mW (estimate) | signoff-02, sign-off |
| Coverage, lines and branches | 90% | 99.75% lines, 99.79% branches | `signoff --only coverage`, 841cb46 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 16 of 20 in control logic (80%) | `signoff --only mutants`, 841cb46 |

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
| `make cts`, `grt`, `route`, `eco` | clock trees and repair, global route, detailed route, lane and timing ECO on the routed database |
| `make finish` | fill, final database, netlist, parasitics and GDS |
| `make signoff` | every stage, then `signoff run` on the whole design and the project's own checks |
| `make own` | the project's own checks on the final database (clock trees, lane pin window, cells and outline, scan shift, four-state, slot_sync latency) |
| `make check` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |

Each stage saves a database under build/txseg and is redone only when the
content of its inputs changes. The thread count is pinned at 14
(`NUM_CORES`). The test command, which CI runs, is:

    make ci

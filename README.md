# JAMBU-TXSEG

JAMBU-TXSEG is the scheduled RDMA transmit segmenter of one 200G fabric port,
implemented flat in ASAP7 at 1.125 GHz (level and top module `txseg`). Message
descriptors enter per-destination queues, a slot calendar names the destination
of every fabric slot, and each slot's four 256-byte segments are read from host
memory 14 to 16 slots ahead, staged into the lane clock and sent as one 36-word
slot on four 64-bit DDR lanes with forwarded clocks. Acknowledgments retire the
segments and one completion leaves per message. The block holds nine SRAM
macros and three asynchronous clocks (clk_core, tx_clk, hclk).

![Layout after global route, run signoff-01](runs/signoff-01.png)

The specification is in `doc/` (plan, interface, design review, integration
notes) and the run records in `runs/`.

## Status

The design is **not signed off**.

The first full build, signoff-01, ran `make signoff` from a clean clone of
the frozen design (flow of commit 016fa74, with the ECO and finish scripts of
commit ebe2fdc). It passed synthesis, floorplan, power grid, scan,
placement, clock trees with repair at SS and FF and global routing with
repair, then spent the session in detailed routing: 22,661 violations after
the first pass, 5 after the sixth, and passes of 8 to over 20 minutes on one
thread after that. Its ECO, fill, GDS, `signoff` run and the project's own
checks on its layout did not run, so no sign-off verdict exists. The flow was
then changed for the next build (run record signoff-01, section 4). The new
placement passes the floorplan and scan check and `signoff --early`; the new
clock-tree stage has run only alone on the earlier placement (cts-03).

RTL freeze: the RTL is frozen at commit 84a863e. From there on an RTL change
needs a reason from a report, a review or a failing test. The frozen outline
is a die of 144.288 x 229.500 um (33,114.1 um2) around a core of
142.128 x 227.340 um.

Closed:

- Specification, review table (L1 to L5, B1 to B5, O1 to O8, R2-1 to R2-5 and
  the later V1 to V3), reference model and testbench. All eleven bench runs
  pass at commit 841cb46, including reset_tx, under a tx reset rate rule
  (interface specification, section 9.1). Coverage is 99.75% of lines and
  99.79% of branches, with four FSM default branches excluded with reasons.
  Mutants: 28 of 30 caught and 16 of 20 in control logic; CI runs them. Six
  survivors remain, which look unobservable at the ports.
- 40 destinations, which come nearest 50,000 placed instances (53,890
  placed in signoff-01; 54,078 to 60,017 at 64), with STATUS reporting the
  built value.
- Own launch and toggle flops per lane pin, a read-request skid register
  that keeps rdreq_ready off the request queue, and a timeline fix found by
  the testbench (a short tx reset during a build lost the slot restart).
- Constraints for func and shift, floorplan on a 2.16 um macro grid, power
  grid, scan with eight chains ending through a test_mode gate, placement,
  clock trees with four lane taps, repair at SS and FF, global routing, and
  crossings and structure entries that pass those two sign-off checks on the
  clock-tree database.
- Lane pin structure (run cts-03): each launch flop beside its pin's BUFx6f,
  no synthesis buffer between them and every other load behind one buffer at
  the flop. Made by the ECO stage on the routed database, it gave -11.4 to
  +8.1 ps at SS and -2.8 to +3.2 ps at FF on signoff-01's global-route
  database (placement estimates, before sign-off's 8 ps a side), against
  -30.4 to +28.7 ps without it.
- The finish stage and the GDS stream-out ran on a global-route database
  (the fill needed both threshold voltages' fillers).
- The project's own checks, each seen to fail on a bad input: scan shift,
  four-state simulation, slot_sync latency (tests/sim), clock skew and
  insertion, lane pin window, cells and outline (tests/timing), and the
  floorplan and scan check (tests/check_floorplan.tcl).

Open:

- A sign-off verdict in both modes, with every miss listed in
  signoff/pending: no build has finished detailed routing. The next build
  keeps half of each layer's tracks back at global routing (a quarter
  before), places at a density of 0.60 (0.65 before) and stops detailed
  routing after ten passes. None of this has been routed yet.
- The ECO's detailed routing and extraction, and the finish stage's
  extraction, have not run on a routed layout.
- clk_core insertion and skew: 420.8 ps and 91.5 ps at SS on signoff-01's
  tree (placement estimates; limits 350 and 80). The next build's tree groups
  the clock gates within 50 um, which gave 386.9 ps and 69.2 ps on the same
  placement (cts-03), still over 350 ps.
- Clock-pin slew at the typical corner (sign-off limit 60 ps for ASAP7): 289
  clk_core pins above 60 ps on signoff-01's tree (worst 103.4 ps, estimate),
  on cursor leaf nets up to 90 um long. Centring those leaf buffers cleared
  them in a probe but raised skew inside the stage, so it is not in the flow.
  Five staging read clock pins, hung on a register leaf net 31 to 34 um away, stay at up to 70.4 ps.
- clk_core setup at global route is -9.5 ps at SS on the rdrsp port
  registers, left to the ECO on extracted parasitics.
- IR drop, power, DRC, LVS, gate-level simulation and equivalence have not
  run on a routed layout.

## Targets

The layout figures below come from the full build signoff-01 after global
route and repair (flow of commit 016fa74 on the frozen RTL), read by the
flow's reports and the project's own scripts on placement or global-route
estimates, and the testbench figures from the frozen RTL. Every layout figure
rests on estimated parasitics and on the SRAMs' abstract, typical-only views,
so all of them are estimates until the sign-off run reports.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup, SS | 0 ps at sign-off | -9.5 ps (30 endpoints, rdrsp port registers) | signoff-01, global route |
| clk_core hold, FF | 0 ps at sign-off | +5.0 ps | signoff-01, global route |
| tx_clk setup SS, hold FF | 0 ps | +245.7 ps, +10.0 ps | signoff-01, global route |
| hclk setup SS, hold FF | 0 ps | +748.4 ps, +10.5 ps | signoff-01, global route |
| Pin window per lane, SS and FF | ±30 ps (±22 ps after sign-off's uncertainty) | -11.4 to +8.1 ps (SS), -2.8 to +3.2 ps (FF) with the lane ECO; -30.4 to +28.7 ps (SS) without | signoff-01 global-route database, own script (cts-03) |
| Lane-to-lane tx_fclk skew | 120 ps | 26.8 ps (SS) with the lane ECO | signoff-01 global-route database, own script |
| Skew per domain | 80 ps | **91.5 ps clk_core**, 49.7 tx_clk, 6.1 hclk (SS); 75.3, 41.7, 5.6 (FF) | signoff-01, global route, own script |
| Insertion per domain | 350 ps | **420.8 ps clk_core**, 261.1 tx_clk, 85.7 hclk (SS) | signoff-01, global route, own script |
| Clock-pin slew, typical | 60 ps (sign-off, ASAP7) | **103.4 ps**, 289 clk_core pins above 60 ps | signoff-01, global route, probe at TT (cts-03) |
| slot_sync to header at the pins | 4 tx_clk cycles | 3 cycles, every run | testbench, 84a863e |
| Slot period at full load | 36 tx_clk cycles | 36 | testbench, workload, 84a863e |
| SLVT share | 28% | 0.2% (113 cells) | signoff-01, global route |
| Outline | 1.6:1 tall, 52% at start | 142.128 x 227.340 um core, 52.0% at start, 61.6% after global route | signoff-01 |
| Routing layers | M1 to M7 | M2 to M7, no overflow at global route | signoff-01 |
| Placed instances | about 50,000 | 53,890 | signoff-01 |
| Static IR drop per rail | 3% | not measured | |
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

# JAMBU-TXSEG

JAMBU-TXSEG is the scheduled RDMA transmit segmenter of one 200G fabric port,
implemented flat in ASAP7 at 1.125 GHz (level and top module `txseg`). Message
descriptors enter per-destination queues, a slot calendar names the destination
of every fabric slot, and each slot's four 256-byte segments are read from host
memory 14 to 16 slots ahead, staged into the lane clock and sent as one 36-word
slot on four 64-bit DDR lanes with forwarded clocks. Acknowledgments retire the
segments and one completion leaves per message. The block holds nine SRAM
macros and three asynchronous clocks (clk_core, tx_clk, hclk).

![Layout after global route, run grt-02](runs/grt-02.png)

The specification is in `doc/` (plan, interface, design review, integration
notes) and the run records in `runs/`.

## Status

The design is **not signed off**.

It is built from RTL through clock trees, repair at both
corners and global routing at full size, with all clocks met at global route
(estimates). Detailed routing, the ECO, the GDS and the whole `signoff` run
have not yet completed on any build.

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
- 40 destinations, which come nearest 50,000 placed instances (53,962
  placed; 54,078 to 60,017 at 64), with STATUS reporting the built value.
- Own launch and toggle flops per lane pin, a read-request skid register
  that keeps rdreq_ready off the request queue, and a timeline fix found by
  the testbench (a short tx reset during a build lost the slot restart).
- Constraints for func and shift, floorplan on a 2.16 um macro grid, power
  grid, scan with eight chains ending through a test_mode gate, placement,
  clock trees with four lane taps, repair at SS and FF, global routing, and
  crossings and structure entries that pass those two sign-off checks on the
  clock-tree database.
- The project's own checks, each seen to fail on a bad input: scan shift,
  four-state simulation, slot_sync latency (tests/sim), clock skew and
  insertion, lane pin window, cells and outline (tests/timing), and the
  floorplan and scan check (tests/check_floorplan.tcl).

Open:

- Detailed routing, ECO, fill, GDS and `make signoff` to a verdict in both
  modes: the run grt-02 was in its third detailed-routing pass (3,999
  violations after the second) when this commit was made. The ECO, finish and
  GDS scripts have not yet run on any layout.
  The layout of grt-02 predates the timeline fix, so the next full run must
  start from the frozen RTL.
- clk_core insertion delay is 394.8 ps at SS (limit 350, estimate after global
  route), set by the clock-gate branches to which CTS balances the registers.
- The lane pin window is -29.4 to +18.7 ps at SS before sign-off's 8 ps of
  uncertainty on each side (estimate after global route), so sign-off is
  likely to miss it; a synthesis buffer sits between each launch flop and
  its port buffer, and the tx_fclk edges differ by about 10 ps.
- IR drop, power, DRC, LVS, gate-level simulation and equivalence have not
  run on a routed layout.

## Targets

The figures below come from run grt-02 (flow of commit 539238d, RTL of
commit 42e7806, whose netlist differs from the frozen RTL only by the timeline
fix), read after global route, and from the testbench at the frozen RTL. Every
layout figure rests on estimated parasitics and on the SRAMs' abstract,
typical-only views, so all of them are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup, SS | 0 ps at sign-off | +2.6 ps | grt-02, global route |
| clk_core hold, FF | 0 ps at sign-off | +4.2 ps | grt-02, global route |
| tx_clk setup SS, hold FF | 0 ps | +206.9 ps, +10.1 ps | grt-02, global route |
| hclk setup SS, hold FF | 0 ps | +806.2 ps, +10.2 ps | grt-02, global route |
| Pin window per lane, SS and FF | ±30 ps | -29.4 to +18.7 ps (SS), -12.7 to +6.9 ps (FF) | grt-02, own script |
| Lane-to-lane tx_fclk skew | 120 ps | 13.4 ps (SS) | grt-02, own script |
| Skew per domain | 80 ps | 65.2 ps clk_core, 61.1 tx_clk, 7.5 hclk (SS) | grt-02, own script |
| Insertion per domain | 350 ps | **394.8 ps clk_core**, 257.5 tx_clk, 91.4 hclk (SS) | grt-02, own script |
| slot_sync to header at the pins | 4 tx_clk cycles | 3 cycles, every run | testbench, 84a863e |
| Slot period at full load | 36 tx_clk cycles | 36 | testbench, workload, 84a863e |
| SLVT share | 28% | 0.2% (158 cells) | grt-02 |
| Outline | 1.6:1 tall, 52% at start | 142.128 x 227.340 um core, 52.0% at start, 61.0% after global route | grt-02 |
| Routing layers | M1 to M7 | M2 to M7, no overflow at global route | grt-02 |
| Placed instances | about 50,000 | 53,962 | grt-02 |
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
| `make cts`, `grt`, `route`, `eco` | clock trees and repair, global route, detailed route, timing ECO on the routed database |
| `make finish` | fill, final database, netlist, parasitics and GDS |
| `make signoff` | every stage, then `signoff run` on the whole design and the project's own checks |
| `make own` | the project's own checks on the final database (clock trees, lane pin window, cells and outline, scan shift, four-state, slot_sync latency) |
| `make check` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |

Each stage saves a database under build/txseg and is redone only when the
content of its inputs changes. The thread count is pinned at 8
(`NUM_CORES`). The test command, which CI runs, is:

    make ci

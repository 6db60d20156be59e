# JAMBU-TXSEG

JAMBU-TXSEG is the scheduled RDMA transmit segmenter of one 200G fabric port,
implemented flat in ASAP7 at 1.125 GHz (level and top module `txseg`). Message
descriptors enter per-destination queues, a slot calendar names the destination
of every fabric slot, and each slot's four 256-byte segments are read from host
memory 14 to 16 slots ahead, staged into the lane clock and sent as one 36-word
slot on four 64-bit DDR lanes with forwarded clocks. Acknowledgments retire the
segments and one completion leaves per message. The block holds nine SRAM
macros and three asynchronous clocks (clk_core, tx_clk, hclk).

![Placed layout, run place-01](runs/place-01.png)

The specification is in `doc/` (plan, interface, design review, integration
notes) and the run records in `runs/`.

## Status

The design is **not signed off**. It is placed at full size; the clock trees,
routing, GDS and the full `signoff` run are not built yet.

Closed: the specification and review table, the reference model and
testbench, the full RTL at `DESTINATIONS` = 64, constraints for modes func and
shift, and the flow through placement with its floorplan and scan check.

Open:

- The testbench run reset_tx fails (listed in `signoff/pending`): the
  specification's host bound can't be held when tx_rst_n repeats every few
  slots, so the bound needs a limit on the reset rate.
- Mutants and coverage are not run yet, because they need every bench run to
  pass first.
- Placed clk_core slack is -25.7 ps, all from the `rdreq_ready` port; the four
  `tx_valid` launch flops were merged by synthesis and must be kept apart.
- 60,017 placed instances against about 50,000 planned; `DESTINATIONS` has not
  yet been reduced to come nearer.
- Clock trees, routing, GDS, hand-off views, IR drop, the pin-window report,
  skew and insertion scripts, scan shift and four-state simulations.

## Targets

The figures below come from commit 7a4b9a9 (RTL) with the flow of commit
6a10787, run place-01, and the testbench at commit 601cd6f. Figures that cross
an SRAM rest on its abstract, typical-only view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup at placement (SS, 5% OCV) | >= -44 ps at this stage, 0 at sign-off | -25.7 ps (estimate) | place-01 |
| tx_clk setup at placement | >= -60 ps at this stage, 0 at sign-off | +412.1 ps | place-01 |
| hclk setup at placement | 0 at sign-off | +886.1 ps | place-01 |
| Pin window per lane, SS and FF | ±30 ps | not measured (needs the clock tree) | |
| Lane-to-lane tx_fclk skew | 120 ps | not measured | |
| Skew and insertion per domain | 80 ps, 350 ps | not measured | |
| slot_sync to header at the pins | 4 tx_clk cycles | 3 cycles, every run | testbench |
| Slot period at full load | 36 tx_clk cycles | 36.000 | testbench, workload |
| SLVT share | 28% | 0.0% (1 cell) | place-01 |
| Outline | 1.6:1 tall, 52% at start | 146.556 x 234.360 um, 52.0% | place-01 |
| Routing layers | M1 to M7 | M1 to M7 (trial global route, no overflow) | place-01 |
| Static IR drop per rail | 3% | not measured | |
| Placed instances | about 50,000 | 60,017 | place-01 |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog and KLayout. It uses only the ASAP7 kit as
installed.

## Use

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan and placement into build/txseg |
| `make check` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make function` | `signoff run --only lock,design,bench` |

The test command, which CI runs, is:

    make ci

# JAMBU-TXSEG

JAMBU-TXSEG is the scheduled RDMA transmit segmenter of one 200G fabric port,
implemented flat in ASAP7 at 1.125 GHz (level and top module `txseg`). Message
descriptors enter per-destination queues, a slot calendar names the destination
of every fabric slot, and each slot's four 256-byte segments are read from host
memory 14 to 16 slots ahead, staged into the lane clock and sent as one 36-word
slot on four 64-bit DDR lanes with forwarded clocks. Acknowledgments retire the
segments and one completion leaves per message. The block holds nine SRAM
macros and three asynchronous clocks (clk_core, tx_clk, hclk).

![Final layout, run signoff-04](runs/signoff-04.png)

The specification is in `doc/` (plan, interface, design review, integration
notes) and the run records in `runs/`.

## Status

The design is **not signed off**. Its last sign-off run (04b of run
signoff-04) ended in SIGNOFF OPEN: 26 checks passed, and the one that
failed, drc with a single marker, stands in signoff/pending. Only SIGNOFF
PASS is signed off.

The latest full build, signoff-04, ran `make signoff` in a fresh clone of
commit 5215132 with build/ empty, from synthesis to the ECO with no hand
step (frozen RTL of commit 84a863e, frozen outline). Its sign-off failed on
one setup path (-17.1 ps) that the ECO's whole-block rerouting had left,
so the clone was brought to commit bed324b, whose new eco_vt stage gives
that path's two cells their SLVT twins without routing, and
`make -o build/txseg/eco/8_eco.odb build/txseg/final/8_final.gds` ran that
stage, fill and GDS on the same ECO database. The figures below come from
that final layout (sign-off run 04b, `--record`, and `make own`), unless
the table says otherwise. runs/signoff-04.rst has the details.

RTL freeze: the RTL is frozen at commit 84a863e. From there on an RTL change
needs a reason from a report, a review or a failing test. The outline is a
die of 144.288 x 229.500 um (33,114.1 um2) around a core of
142.128 x 227.340 um.

Closed:

- Timing at sign-off in func and shift at SS, TT and FF: clk_core setup
  +9.8 ps at SS, hold +2.0 ps at FF, and the lane pins' output setup and
  hold. The own pin-window script reads the same slack as sign-off on every
  lane pin (runs/signoff-04-pin-window.rst).
- Electrical: no slew, capacitance or fanout miss. The scan-enable slew of
  signoff-03 is gone, since slew is now repaired to 80% of its limit before
  routing.
- Outline: die area and aspect meet the goals.
- Specification, review table, reference model and testbench (12 runs, the
  new run `late` catching mutant 96). Coverage, mutants, gatesim, rtl and
  equivalence pass (see the table).
- Clock trees: insertion and skew within the specification in every domain
  at SS and FF (own script), clock-pin slew at TT 46.7 ps (sign-off).
- The project's own checks: clock skew and insertion, lane pin
  window, cells and outline, scan shift (8 chains, 2,294 cycles), four-state
  simulation and slot_sync latency on the RTL and on the final netlist with
  and without SS and FF layout delays all pass on signoff-04's final layout.
  Each was seen to fail once on a bad input.
- Hand-off views: `make handoff` built every view from signoff-04's final
  layout and read each back (LEF and GDS, netlists, SPEF, Liberty at SS and
  FF, SDC for func and shift), all passing.

Open:

- DRC: one V1.S.2 marker (corner spacing of two V1 cuts) at (82.79, 20.69)
  um in the windows that the deck ran, on the wiring that the ECO's
  whole-block rerouting produced. The detailed router does not check this
  rule. It is listed in signoff/pending.
- The ECO's incremental routing stopped in its third pass (DRT-0206 on the
  hclk root net) and rerouted the whole block, 83 minutes. It now also takes
  the wires off the nets beside every changed cell, but a trial on
  signoff-04's routed database still stopped in the third pass, with
  DRT-1231 on a scan input whose net had kept its wire. The cause is not
  found.
- No single clean build has reached the final layout: eco_vt ran after the
  clean build's ECO, from a later commit. Release 1.0 has not been made.
- The plan gives the block 1.0% of the IR-drop budget; signoff-04 reads
  1.10% (7.68 mV) per rail, within the specification's 3%.

## Targets

The figures below come from run signoff-04 (final layout after eco_vt,
sign-off run 04b and `make own` of commit bed324b) unless the source says
otherwise. Timing, power and IR figures rest on the SRAMs' abstract,
typical-only views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core setup, SS | 0 ps at sign-off | +9.8 ps | signoff-04, sign-off 04b |
| Hold, FF | 0 ps at sign-off | +2.0 ps (func), +2.0 ps (shift) | signoff-04, sign-off 04b |
| Pin window per lane, SS and FF | ±30 ps (less sign-off's 8 ps uncertainty) | SS -13.7 to +12.2 ps (margin +8.3), FF -9.3 to +8.7 ps (margin +12.7) | signoff-04, own script (runs/signoff-04-pin-window.rst); sign-off passes |
| Lane-to-lane tx_fclk skew | 120 ps | 38.7 ps (SS), 28.8 ps (FF) | signoff-04, own script |
| Skew per domain | 80 ps | 65.5 ps clk_core, 38.7 tx_clk, 5.7 hclk (SS); 64.9, 38.6, 5.6 (FF) | signoff-04, own script |
| Insertion per domain | 350 ps | 286.8 ps clk_core, 172.0 tx_clk, 73.4 hclk (SS) | signoff-04, own script |
| Clock-pin slew, typical | 60 ps (sign-off, ASAP7) | 46.7 ps | signoff-04, sign-off 04b |
| Signal slew | 320 ps (sign-off) | no miss | signoff-04, sign-off 04b |
| slot_sync to header at the pins | 4 tx_clk cycles | 3 cycles on the RTL and the final netlist, zero delay and with SS and FF layout delays | signoff-04, own script |
| Slot period at full load | 36 tx_clk cycles | 36 | signoff-04, bench |
| SLVT share | 28% | 2.6% of all cells | signoff-04, final report |
| Outline | die 33,114.1 um2, 1.58 to 1.62 tall | 33,114.1 um2, 1.591 | signoff-04, sign-off 04b |
| Routing layers | M1 to M7 | M2 to M7, no overflow, no routing violation | signoff-04 |
| DRC | no violation | 1 (V1.S.2) in the sampled windows | signoff-04, sign-off 04b |
| Placed instances | about 50,000 | 58,822 placed cells at sign-off | signoff-04, sign-off 04b |
| Static IR drop per rail | 3% (plan's block share 1.0%) | 1.10% (7.68 mV) | signoff-04, sign-off 04b |
| Power, typical corner | none set | 81.3 mW, 12.8 mW of it in the clock network | signoff-04, sign-off 04b |
| Coverage, lines and branches | 90% | 99.50% lines, 99.58% branches | signoff-04, sign-off 04b |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 18 of 20 in control logic (90%); the four survivors have written arguments (tb/mutants.rst) | signoff-04, sign-off 04b |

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
| `make cts`, `grt`, `route`, `eco` | clock trees and repair, global route, detailed route, timing and slew ECO on the routed database, then threshold-voltage swaps of the last setup misses (stage eco_vt, no routing) |
| `make finish` | fill, final database, netlist, parasitics and GDS |
| `make signoff` | every stage, then `signoff run` on the whole design and the project's own checks |
| `make own` | the project's own checks on the final database (clock trees, lane pin window, cells and outline, scan shift, four-state, slot_sync latency) |
| `make check` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make handoff` | hand-off views from the final database into build/txseg/handoff, each read back once |
| `make pin_window_report RUN=... COMMIT=...` | the lane pin-window report of a run for runs/, from the own checks and sign-off |

Each stage saves a database under build/txseg and is redone only when the
content of its inputs changes. The thread count is pinned at 14
(`NUM_CORES`). The test command, which CI runs, is:

    make ci

=============================================
signoff-02: second full build to sign-off
=============================================

1 Run
=====

A fresh clone of commit a947513 (the frozen RTL of commit 84a863e, thread
count 14) was built by ``make signoff RECORD=--record`` into an empty build
folder. Its global routing, with half of every layer's tracks kept back,
still had overflow after 45 of 100 extra iterations, so it was stopped; the
same clock-tree database was routed globally in a separate folder with the
setting of commit 999fa18 (half of the M2 and M3 tracks, a quarter above),
and that result, identical in script, input and thread count to what the
flow gives, was placed in the build folder, whose make then went on from
detailed routing. The clone was brought forward to commit 999fa18 before
detailed routing; it changes only the global-route, ECO and finish inputs.

Unless a section says otherwise, figures come from the flow's own reports,
with parasitics estimated from placement or global routes, and rest on the
SRAMs' abstract, typical-only views, so they are estimates.

2 Stages
========

Slack is given below in ps, setup at SS and hold at FF, for clk_core.

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Note
   * - placement (ideal clocks)
     - 53,961
     - -30.3
     - -123.1
     - not judged
     - 56.2% utilization, 21 endpoints failing
   * - clock trees, after repair
     - 65,791
     - +9.5
     - 0
     - +4.6
     - 61.0% utilization, SLVT 118 cells
   * - global route, before repair
     - 65,791
     - -16.5
     - -53.2
     - -3.5
     - overflow 0; tx_clk hold -1.4 at FF
   * - global route, after repair
     - 67,461
     - -3.0
     - -3.0
     - +9.1
     - 61.5% utilization, SLVT 128 cells; tx_clk +330.5 / +10.0, hclk +823.5 / +10.0

Stage times at 14 threads: synthesis 2.6 min, power grid 1.9, scan 0.9,
placement 10.1, clock trees 2.4, clock-tree repair 7.5, global route with
repair about 16.

Global route used 25.1% of the derated resources, 39.1% on M2 and 48.5% on
M3, with no overflow, and 598 mm of wire. The one setup miss left after
repair is the rdrsp port register below.

.. code-block:: text

   slow  max  clk_core  -3.0  rdrsp_data[504]  datapath.response_fill.response_data[504]$_DFF_P_/D

.. image:: signoff-02-grt.png
   :width: 400

The project's own clock-tree and pin-window scripts on the global-route
database (parasitics estimated from placement) gave:

.. code-block:: text

   Domain      Pins   Min (ps)  Mean (ps)   Max (ps)  Skew (ps)  Result     (SS)
   clk_core   13407      320.6      370.1      405.1       84.5  FAIL
   tx_clk       986      210.4      221.4      263.5       53.1  PASS
   hclk          98       84.6       87.4       91.9        7.3  PASS
   clk_core   13407      200.7      231.5      254.1       53.5  PASS       (FF)

   Lane Pins   Min (ps)   Max (ps)     Spread  Result                     (SS)
   0      65       -9.2       +9.2       18.4  PASS
   1      65      -10.6       +8.1       18.7  PASS
   2      65      -10.7       +7.2       17.9  PASS
   3      65      -12.4       +5.7       18.1  PASS

The lane pins built in the clock-tree stage hold each lane within -12.4 to
+9.2 ps at SS. clk_core's latest pins are the cursor registers of entry 22
(405.1 ps), its earliest the staging write-data registers (320.6 ps).

3 Detailed routing
==================

The passes of the detailed router at 14 threads are listed below.

=====  ==========================  ===========  ==========
Pass   Kind                        Time (min)   Violations
=====  ==========================  ===========  ==========
0      initial                     21.9         17,464
1      optimization                30.8         2,480
2      optimization                19.1         1,694
3      optimization                9.7          113
4      optimization                3.3          76
5      optimization                0.2          0
=====  ==========================  ===========  ==========

The stage took 91 minutes with pin access (5,476 s, peak 28.6 GB) and ended
with no violation and no antenna violation. Of the 484 mm of wire, 48% lies
on M2 and M3 (58% in signoff-01) and 12% on M6 and M7.

4 ECO
=====

On the routed database the ECO found the lane pins' launch flops moved by
global-route legalisation: it moved 264 launch flops back beside their port
buffers and gave 158 of them a buffer for their other loads (819 nets
changed). Extracted with the kit's rules, before repair, timing was:

.. code-block:: text

   corner clock        WNS (ps)     TNS (ps)  failing   WHS (ps)
   slow   clk_core         -9.4        -51.8        9       17.9
   slow   tx_clk          341.7          0.0        0       20.1
   slow   hclk            830.8          0.0        0       29.1
   fast   clk_core        103.4          0.0        0        0.4
   fast   tx_clk          468.4          0.0        0        5.0
   fast   hclk            991.1          0.0        0        9.1

   slow  max  clk_core  -9.4  rdrsp_data[504]                               datapath.response_fill.response_data[504]$_DFF_P_/D
   slow  max  clk_core  -8.6  scheduler.cursor_unit.issue_address[23]$_DFFE_PP_/QN  scheduler.issue_unit.queue[0][87]$_DFFE_PP_/D

Repair resized 14 cells (setup +2.2 ps at SS after repair, by its own
estimate) and inserted 3 hold buffers, with all other cells held in place.
The ECO then routed the whole block again along its global routes (853 nets
changed), as its script does after any change.

5 Final layout and sign-off
===========================

After the ECO the flow's own final report, on the kit's extraction of the
routed layout, gave the figures below (fill included in the instance count:
149,597 instances, 67,461 of them logic, clock and repair cells before the
ECO).

.. code-block:: text

   corner clock        WNS (ps)     TNS (ps)  failing   WHS (ps)
   slow   clk_core          1.9          0.0        0       17.1
   slow   tx_clk          344.5          0.0        0       24.1
   slow   hclk            832.7          0.0        0       29.1
   fast   clk_core        102.7          0.0        0        3.2
   fast   tx_clk          465.9          0.0        0        6.8
   fast   hclk            992.3          0.0        0        9.1

The ECO took 120 minutes (peak 30.5 GB), nearly all of it in routing the
block again; fill and GDS took 5.8 minutes.

.. image:: signoff-02.png
   :width: 400

``signoff run signoff/txseg.toml`` ran on the final layout with -j 14 and
--record (runs/signoff.csv) in 36 minutes and ended in SIGNOFF FAIL: 23
checks passed (lock, placement, size, structure, grid, design, crossings,
lvs, parasitics, corners, equiv, coverage, bench, macros, drc, power,
mutants, routing, ir, exceptions, constrained, sdc and goals), and gatesim,
rtl, slack, clocks and electrical failed. Sign-off's figures: power 74.0 mW
at the typical corner, static IR drop 1.01% on VDD (7.08 mV) and VSS
(7.04 mV), 484.4 mm of wire, cell area 10,584.9 um2. Its failing items:

.. code-block:: text

   FAIL  electrical   slew/func/SS, slew/shift/SS: 1 pin over; place1522/A 0.3236 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -2.9e-05 ns, rdrsp_data[483] to datapath.response_fill.response_data[483]$_DFF_P_/D; 1 of 30206 endpoints
                      output_setup/func/SS: -0.006285 ns, g_lane[0].launch.g_data[9].data_flop.flop/QN to tx_data0[9]; 128 of 403 endpoints
                      output_hold/func/SS: -0.007171 ns, g_lane[3].launch.g_data[30].data_flop.flop/QN to tx_data3[30]; 108 of 403 endpoints

   FAIL  clocks       slew/func/TT, slew/shift/TT: 63.174 ps (at most 60),
                      scheduler.cursor_unit.g_entry[3].cursor.address[36]$_DFF_P_/CLK; 2 of 14478 pins over
   FAIL  rtl          registers: 5257 of 14288 registers' next states differ from the RTL
                      (points: 119 differ, 53 undecided, 5138 unmatched); macros: 34 of 1375 inputs differ
   FAIL  gatesim      2 of 22 items passed; every other item stops in the testbench (section 6)

The rtl check's differing registers lie in the tracker (73), the AHB slave
(22), the destination rings (12), the slot-sync and write synchronizers and
the transmitter; its random-cycle comparison wrote no counterexample, and
equiv (synthesis netlist against final netlist) passes. The cause has not
been found.

The worst lane-pin path at SS (sign-off's report, abridged, ns):

.. code-block:: text

   1.4147 ^ tx_lane_tap0/Y (BUFx24_ASAP7_75t_L)                 66 sinks, 33.7 fF
   1.4229 ^ g_lane[0].launch.g_data[9].data_flop.flop/CLK        slew 0.0399
   1.5019 v g_lane[0].launch.g_data[9].data_flop.flop/QN         0.0789
   1.5324 v tx_data0[9] (out)                                    data arrival
   1.3875 ^ g_lane[0].launch.toggle_flop.flop/CLK                slew 0.0276
   1.4520 ^ g_lane[0].launch.toggle_flop.flop/QN                 0.0645
   1.4758 ^ tx_fclk[0] (out)
           -0.0080 uncertainty, +0.0284 reconvergence pessimism, +0.0300 output external delay
   1.5261 required, slack -0.0063

The data pin lags its forwarded clock by 28.3 ps once the common clock path's
pessimism is removed: the falling QN of the launch flop is 14 ps slower than
the rising QN of the toggle flop, the far data flops sit 8.2 ps of wire and
12 ps of clock slew further from the tap than the toggle flop, and the late
and early derates act on the unshared cells. The project's own pin-window
script reads the same path on the same layout as +13.9 ps (lane spreads
-14.7 to +13.9 ps at SS, -5.7 to +7.8 ps at FF, all passing); the cause of
the 14 ps between the two readings is not found yet, and sign-off's figure
stands.

The project's own checks on the final layout (``make own``):

.. code-block:: text

   Domain      Pins   Min (ps)  Mean (ps)   Max (ps)  Skew (ps)  Result   (SS)
   clk_core   13407      293.2      343.3      384.4       91.1  FAIL
   tx_clk       986      202.6      214.6      247.5       45.0  PASS
   hclk          98       77.6       80.5       84.2        6.5  PASS
   clk_core   13407      186.1      218.2      249.9       63.7  PASS     (FF)

   lane-to-lane tx_fclk skew: 7.2 ps (SS), 6.7 ps (FF)
   CLOCK TREE FAILED (clk_core at SS), PIN WINDOW PASSED, CELL AREA PASSED,
   SCAN SHIFT PASS (eight chains: six of 2,233 clk_core flops, 98 hclk,
   982 tx_clk; 2,297 shift cycles at 5.0 ns),
   FOUR-STATE PASS (final netlist and RTL, 4000 ns after power-up),
   SLOT LATENCY PASS (3 tx_clk cycles, final netlist and RTL)

``make signoff`` therefore ended with an error status, as it does when the
sign-off run or any own check fails.

6 The routed layout without the ECO
===================================

The same ``signoff`` run (-j 4, --record) on the detailed-route database,
finished and streamed without the ECO in a separate folder, failed:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.01015 ns, rdrsp_data[504]; 11 of 30206 endpoints
                      output_setup/func/SS: -0.005596 ns; 118 of 403 endpoints
                      output_hold/func/SS: -0.004701 ns; 117 of 403 endpoints
   FAIL  clocks       slew/func/TT, slew/shift/TT: 60.207 ps (at most 60),
                      scheduler.cursor_unit.g_entry[3].cursor.address[36]$_DFF_P_/CLK; 1 of 14478 pins
   FAIL  gatesim      2 of 22 items passed: %Error: tb/txseg_scoreboard.sv:320: Null pointer dereferenced,
                      after "completion ... names no live message" and "a slot header left with no
                      slot_sync before it" at 1.2 ns, from seeds 1 and 3 (random start states)

and passed placement, size, structure, grid, design, lvs, parasitics,
electrical, corners, crossings, equiv, power, exceptions, constrained, sdc,
coverage, routing, ir (1.01% on VDD and VSS, static, fed over the 13 M7 pin
shapes of each rail), macros and bench. Its lock check was N/A, as the folder
had no locked files beside it; the ECO run compared them and passed.

The gate-level failures come from the testbench: from a random start state
the netlists drive valid outputs in the first nanosecond, before reset has
reached the registers, and the scoreboard judges them; Verilator then
evaluates the owner's method on a null handle. The RTL runs never start from
a random state, so the bench check does not show it.

7 Next steps
============

- Testbench (done after this run, commit 8dae545): nothing the core or the
  lanes hand over is judged until the power-up reset has been low for its
  settle time. With it, ``signoff run --only bench,gatesim`` on the layout
  without the ECO passed bench 16 of 16 and gatesim 22 of 22 (synthesis and
  final netlists, every start state), and ``signoff run --only gatesim`` on
  this run's final layout, with the ECO, passed 22 of 22.
- Lane pins: a lane tap per half lane or a shorter, lower-slew tap net, and
  the toggle flop's clock taken from the middle of the data flops rather than
  beside the tap, judged with sign-off's derate.
- clk_core insertion: clock buffers, taps and clock gates in SLVT. On the
  global-route database of this run, swapping the 1,469 clock cells to their
  SLVT twins gave clk_core 358.9 ps of insertion and 79.8 ps of skew at SS
  (405.1 and 84.5 before; own script, placement estimates) and tx_clk 243.5
  and 63.2 ps.
- A slew repair after the ECO's routing.

==============================================================
signoff-32: clean build with the tracker's cut count reset
==============================================================

1 Run
=====

Run signoff-32 builds commit 98ed890 from an empty build folder in a fresh
clone, with ``make signoff RECORD=--record NUM_CORES=14``. The flow is that
of signoff-31 (M5 straps every 3.6 um). Figures that rest on the SRAMs'
abstract, typical-only views are estimates.

.. image:: signoff-32.png
   :width: 400

2 Cause and fix
===============

Signoff-31 failed the own slot_sync latency check on its final netlist.
The tracker's ``cut_count`` had no reset, and synthesis built the next
state of bit 1 from the register's own output on two paths that reduce
to QN & ~QN when it loads. Icarus left that bit unknown after the load,
and once a tx reset dropped frames the unknown reached the tracker SRAM's
enable and tx_valid (design review, row V13). The RTL was correct for any
start value.

Commit 98ed890 resets ``cut_count`` and ``cut_last`` with the tracker, so
the register has a known value from the first edge after reset. The logic
is otherwise unchanged. Before the layout, ``make function`` passed with
the same coverage and the same four surviving mutants, ``make
random_start`` passed 48 of 48 runs, and the own four-state and slot_sync
checks passed on the RTL.

3 Stages
========

Stage times and each stage's figures are listed below.

==================  ========  =====================================================
Stage               Minutes   Figures
==================  ========  =====================================================
synthesis           1.8       50,458 cells
floorplan to scan   2.6
placement           7.6
trees and repair    32.9
global route        14.6      0 overflow, 576,000 um; setup at SS +29.6 ps,
                              hold at FF +6.0 ps
detailed route      35.0      0 violations; hold at FF -2.9 ps (tracker
                              w_result[43] to the tracker SRAM's address)
ECO                 49.0      three response tap cells swapped, 890 hold
                              buffers; +16.0 ps setup and +8.0 ps hold before
                              routing, +10.9 ps and +6.3 ps after it
ECO check           1.4       +11.5 ps and +6.3 ps, pass
eco_vt              1.5       no cell swapped
finish and GDS      2.4
==================  ========  =====================================================

4 Sign-off
==========

Sign-off took about 26 minutes, with ``--record``:

::

   PASS  slack        36 of 36 items passed, 118 s
   PASS  ir           2 of 2 items passed, 1408 s
   PASS  drc          3 of 3 items passed, 1427 s
   PASS  gatesim      24 of 24 items passed, 1521 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txseg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are listed below, beside those of signoff-31.

==============================  ============================  ============================
Figure                          signoff-31                    signoff-32
==============================  ============================  ============================
Setup at SS, registers          +16.2 ps (rdrsp_data[279])    +11.8 ps (rdrsp_data[221])
Setup at SS, lane outputs       +9.5 ps (tx_data0[13])        +9.6 ps (tx_data0[53])
Hold at FF                      +4.8 ps                       +6.3 ps (staging write data
                                                              to the lane 3 staging SRAM)
Hold at SS, lane outputs        +8.6 ps (tx_data3[1])         +8.0 ps (tx_data1[34])
Static IR drop, VDD             0.70% (4.93 mV)               0.72% (5.07 mV), at a
                                                              clk_core port-register
                                                              clock buffer
Static IR drop, VSS             0.79% (5.53 mV)               0.80% (5.57 mV), at a hold
                                                              buffer near the north edge
Synthesized cells               50,331                        50,458
Placed cells, cell area         60,467; 10,546.6 um2          60,194; 10,483.0 um2
Wire length                     472,594 um                    462,918 um
Power, TT                       82.1 mW (clock 13.2)          81.5 mW (clock 12.7)
Clock-pin slew, TT              42.8 ps                       44.2 ps
DRC                             0 in 69 of 345 windows        0 in 69 of 345 windows
Coverage                        99.76% and 99.61%             99.76% and 99.61%
Mutants                         28 of 30, 18 of 20            28 of 30, 18 of 20
==============================  ============================  ============================

5 Own checks
============

``make own`` passed all ten checks.

============================  ============================================
Check                         Result
============================  ============================================
Clock trees                   clk_core 260.3 ps mean insertion, 61.1 ps
                              skew at SS, 54.8 ps at FF; tx_clk 44.3 and
                              hclk 5.2 ps of skew at SS; pass
Lane pin window               margin +8.0 ps at SS and +12.5 ps at FF;
                              lane-to-lane tx_fclk skew 27.0 ps at SS and
                              20.8 ps at FF; pass
West ports                    request and response -5.0 ps (SS) from the
                              mean on average, -1.7 and -1.5 ps (FF),
                              every register within its aim; pass
Cells and outline             SLVT 3.44% of cells, starting utilization
                              52.12%; pass
Scan shift                    8 chains, 2,296 shift cycles at 5 ns; pass
Four-state, netlist and RTL   pass, 4,000 ns after power-up
slot_sync latency, RTL        3 tx_clk cycles, limit 4; pass
slot_sync latency, netlist    3 tx_clk cycles in all 115 headers of the
                              zero-delay, SS and FF netlists; pass
Random start                  48 of 48 runs; pass
============================  ============================================

Run 1 of the netlist configurations, which failed on signoff-31 from
3,873.7 ns, now sends every header at 3 cycles after its tx reset in
traffic, as the RTL does. The clk_core skew rose from 47.8 ps to 61.1 ps
at SS, within the 80 ps target. Its latest pin is the tracker SRAM's
clock at 295.7 ps.

6 Release and hand-off
======================

``make release`` on the layout ended as below:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txseg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make handoff`` built every view and read each one back. Timed from the
views, the functional mode gives +9.6 ps of setup and +8.0 ps of hold at
SS, and +13.4 ps and +6.3 ps at FF, equal to sign-off's. The layout is
release 1.2.

7 Not checked
=============

The lock comparison was not applicable, because the clone had no locked
copy beside it to compare with. Sign-off's testbench ran at 98ed890, whose
build check still had the limit of 26 cycles. Every run met it (worst
21.7 cycles, calendar), and the limit is 28 cycles from commit 6e434d1 on,
with the working figure of the interface specification. The DRC deck ran on 69 of the die's 345
windows. Release and hand-off ran in the same build folder as sign-off,
side by side with the own checks.

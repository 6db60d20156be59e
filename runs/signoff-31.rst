==============================================================
signoff-31: clean build of the mended tracker
==============================================================

1 Run
=====

Run signoff-31 builds commit 4249979 from an empty build folder in a fresh
clone, with ``make signoff RECORD=--record NUM_CORES=14``. The RTL is that
of eac0765, the tracker mends below, with one declaration moved ahead of
its first use. The flow is that of signoff-28 (M5 straps every 3.6 um).
Figures that rest on the SRAMs' abstract, typical-only views are
estimates.

.. image:: signoff-31.png
   :width: 400

2 Cause and fix
===============

The tracker counts the entries whose second-look bit is set. An
initialization writes look 0, and the count compared it with the old
word's look bit, masked by a flag that was already set for the entry. A
word that still held a look bit (left by rst_core_n, or from the SRAM's
power-up content) therefore stepped the count down with no bit behind it,
and from 0 it wrapped. The count later reached 0 while a bit was still
set, the walk stopped, and that message never completed. An
initialization is now left out of the comparison, since a free entry's
word holds no request.

Cuts waited behind frame outcomes and initializations. With outcomes
first and initializations second, a held cut got no cycle while both
were waiting, and after a tx reset the first builds of the new slot count
took 27 to 69 cycles for their last read, against the 18.2 cycles that
the read deadline leaves. Cuts of one message are now merged while the
cursor keeps going (up to seven), an outcome yields once after its grant
when a cut, an initialization or a link waits, and an initialization
that would overwrite the held cut's entry takes the cut with it. The
interface specification (sections 6.4, 6.5, 7.1 to 7.3 and 8) gives the
new ranking and the working figure of 26 cycles. Each case has a check in
the testbench that fails on the RTL before the mend (design review, rows
V11 and V12).

3 Run signoff-30
================

Run signoff-30 built commit e9206aa (the same RTL, with ``cut_taken``
declared after its first use) on an earlier machine, whose build folder
was lost with it. Its logs read SIGNOFF PASS with 27 passed, then
``make release`` 28 passed (record 19 of 19) and ``make handoff`` passed.
``make own`` failed three checks. Icarus Verilog rejected the use ahead
of the declaration, so the four-state and slot_sync latency checks on the
RTL did not compile, and the slot_sync latency check on the final netlist
failed as in section 6 below. Commit 4249979 moves the declaration, and
both RTL checks then passed on that RTL.

4 Stages
========

Stage times and each stage's figures are listed below.

==================  ========  =====================================================
Stage               Minutes   Figures
==================  ========  =====================================================
synthesis           1.7       50,331 cells
floorplan to scan   1.4
placement           5.5
trees and repair    29.8
global route        11.9      0 overflow, 582,006 um; hold at FF +5.8 ps
detailed route      32.1      0 violations, 679,049 vias; hold at FF -0.4 ps
ECO                 48.6      one request and two response tap cells swapped;
                              +10.9 ps setup and +8.0 ps hold before routing,
                              +13.6 ps and +4.8 ps after it
ECO check           1.1       +13.1 ps and +4.8 ps, pass
eco_vt              1.2       no cell swapped
finish and GDS      1.9
==================  ========  =====================================================

5 Sign-off
==========

Sign-off took 27.2 minutes, with ``--record``:

::

   PASS  slack        36 of 36 items passed, 145 s
   PASS  ir           2 of 2 items passed, 1632 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txseg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are listed below, beside those of signoff-28 (the same flow on
the RTL before the mends).

==============================  ============================  ============================
Figure                          signoff-28                    signoff-31
==============================  ============================  ============================
Setup at SS, registers          +5.2 ps (rdrsp_data[244])     +16.2 ps (rdrsp_data[279])
Setup at SS, lane outputs       +9.3 ps (tx_data0[58])        +9.5 ps (tx_data0[13])
Hold at FF                      +5.5 ps                       +4.8 ps (tracker list_tail[0]
                                                              to the tracker SRAM's address)
Hold at SS, lane outputs        +8.5 ps                       +8.6 ps (tx_data3[1])
Static IR drop, VDD             0.71% (4.94 mV)               0.70% (4.93 mV), at the
                                                              lane 1 staging SRAM
Static IR drop, VSS             0.78% (5.43 mV)               0.79% (5.53 mV), at the
                                                              descriptor SRAM's clock
                                                              buffer
Synthesized cells               50,585                        50,331
Placed cells, cell area         60,543; 10,535.0 um2          60,467; 10,546.6 um2
Wire length                     480,515 um                    472,594 um
Power, TT                       82.0 mW (clock 13.0)          82.1 mW (clock 13.2)
DRC                             0 in 69 of 345 windows        0 in 69 of 345 windows
Coverage                        99.76% and 99.60%             99.76% and 99.61%
Mutants                         28 of 30, 18 of 20            28 of 30, 18 of 20
==============================  ============================  ============================

6 Own checks
============

``make own`` passed nine of its ten checks and failed the slot_sync
latency check on the final netlist.

============================  ============================================
Check                         Result
============================  ============================================
Clock trees                   clk_core 268.2 ps mean insertion, 47.8 ps
                              skew at SS, 38.3 ps at FF; tx_clk 34.6 and
                              hclk 4.2 ps of skew at SS; pass
Lane pin window               margin +8.6 ps at SS and +12.9 ps at FF;
                              lane-to-lane tx_fclk skew 38.1 ps at SS and
                              26.8 ps at FF; pass
West ports                    request -3.8 ps (SS) and -0.4 ps (FF) from
                              the mean, response -6.6 and -0.9 ps, every
                              register within its aim; pass
Cells and outline             SLVT 3.32% of cells, starting utilization
                              52.09%; pass
Scan shift                    8 chains, 2,296 shift cycles at 5 ns; pass
Four-state, netlist and RTL   pass, 4,000 ns after power-up
slot_sync latency, RTL        3 tx_clk cycles, limit 4; pass
slot_sync latency, netlist    fail: run 1 of the zero-delay, SS and FF
                              netlists, 607 errors each (below)
Random start                  48 of 48 runs; pass
============================  ============================================

In run 1, which holds a tx reset in traffic, every netlist configuration
sent 115 headers at 3 cycles, as the RTL did, and then at 3,873.7 ns
reported a frame in slot 1 of epoch 2 with nothing staged, after which
tx_valid was unknown to the end. Runs 2 and 3 passed in every
configuration. Signoff-28 and signoff-29 passed this check on the RTL
before the mends.

The unknown starts in the tracker's ``cut_count[1]``, a register without
reset that the RTL loads with 1 at the first accepted cut (134.5 ns). Its
synthesized next state comes from its own output on two paths:

=========  ===================  =====================================
Instance   Cell                 Output
=========  ===================  =====================================
_67246_    OAI21x1_ASAP7_75t_L  ~((QN0 | _34342_) & QN1)
_67247_    OA21x2_ASAP7_75t_L   (QN1 | _34341_) & _67246_, the D pin
=========  ===================  =====================================

In a load cycle the D pin reduces to QN1 & ~QN1, which is 0, but Icarus
makes it unknown, so the bit stays unknown. Each cut adds the unknown to
its entry's outstanding count, which reaches control only when the tx
reset drops frames (3,815.4 ns). The tracker SRAM's enable then goes
unknown, and the unknown reaches tx_valid through out_held, the staging
write pointer and the transmitter's word_valid.

A probe run outside the check forced the D net to 0 in its load cycles
only, with netlists and testbench unchanged. Run 1 then passed in all
three configurations and printed the RTL's lines. The failure is a
simulation artifact, and sign-off's gatesim, which starts every register
from random values or all ones, passes on the same netlist. The check
stays a miss until ``cut_count`` gets a reset, which needs another layout.

7 Release and hand-off
======================

``make release`` on the layout took 29.7 minutes:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txseg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make handoff`` built every view and read each one back. Timed from the
views, the functional mode gives +9.5 ps of setup and +8.6 ps of hold at
SS, and +13.4 ps and +4.8 ps at FF, equal to sign-off's. The layout is not
released while the slot_sync check on its netlist fails.

=====================================================
signoff-06: clean build of the release flow
=====================================================

1 Run
=====

The build ran in a fresh clone of commit 115d418, the flow of release 1.0,
with build/ empty, by ``make signoff NUM_CORES=14 RECORD=--record``. Every
stage from synthesis to sign-off and the project's own checks ran from the
committed scripts with no hand step. The stages took 194.4 minutes (09:07
to 12:22 UTC), longer than signoff-05's 139.4 because they shared the
machine with signoff-05's sign-off, release, hand-off and extra DRC runs.
Figures that rest on the SRAMs' abstract, typical-only views are
estimates.

2 Stages
========

The stage times and the estimates of each stage's own reports are listed
below (clk_core, slack in ps, SS for setup and FF for hold).

==============  ==========  ===========  ==========  ====================================
Stage           Minutes     Setup (SS)   Hold (FF)   Notes
==============  ==========  ===========  ==========  ====================================
synthesis       3.2
floorplan, grid 4.5
and scan
placement       10.2
clock trees     7.8         -27.4        -0.6        4 hold buffers
global route    22.1        +5.4         +6.0        overflow 0, 453 hold buffers
detailed route  73.7        +7.0         -5.2        0 violations after 8 passes
ECO             66.7        -38.6        +2.9        1 slew and 99 hold buffers, whole
                                                     block routed again in 58.1 min,
                                                     0 violations
eco_vt          2.5         +5.2         +2.9        3 cells to their SLVT twins
fill and GDS    3.8
==============  ==========  ===========  ==========  ====================================

The stages up to global route read the same figures as signoff-05's, and
global route added the same 453 hold buffers. Detailed routing then
differed slightly (15,887 violations after the first pass against 15,705),
and the ECO repaired 118 hold endpoints with 99 buffers where signoff-05
repaired 109 with 96. The hold buffer on rdreq_ready (hold12130, an
HB4xp67) cost that path -38.6 ps again, and eco_vt swapped the same three
cells as in signoff-05 (the hold buffer, the AND3 and the capture flop).

3 Sign-off
==========

Sign-off ran with ``--record`` on the final layout, in the same
``make signoff``:

::

   SIGNOFF PASS txseg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The table below compares it with release 1.0 (signoff-05).

============================  =====================  =====================
Item                          signoff-05             signoff-06
============================  =====================  =====================
Verdict                       PASS, 27 passed        PASS, 27 passed
clk_core setup, SS            +4.6 ps                +3.8 ps
Hold, FF                      +2.70 ps               +2.91 ps
DRC (sampled windows)         0                      0
Router violations             0                      0
Clock-pin slew, TT            46.8 ps                46.4 ps
Static IR drop (worse rail)   1.10% (7.69 mV)        1.10% (7.70 mV)
Power, typical                81.3 mW                81.3 mW
Placed cells                  58,870                 58,873
Cell area                     10,193.1 um2           10,193.4 um2
Wire length                   459 mm                 459 mm
============================  =====================  =====================

Its figures were written to the clone's runs/signoff.csv. The committed
record stays that of release 1.0. This run's recorded figures differ from it
by 0.8 ps of setup slack, 0.2 ps of hold slack and less than 0.01% in cell
area, power and wire length, and are otherwise equal.

4 Own checks
============

The project's own checks ran in the same ``make signoff`` on the final
layout and all passed (make ended with exit 0), as listed below.

=================================  ==================================================
Check                              Result
=================================  ==================================================
Clock trees, SS                    clk_core 293.4 ps insertion, 69.5 ps skew; tx_clk
                                   172.0 and 38.3; hclk 73.4 and 5.8
Clock trees, FF                    clk_core 212.2 and 67.6; tx_clk 126.2 and 38.6;
                                   hclk 49.6 and 5.7
Lane pin window                    SS -13.9 to +12.4 ps (margin +8.1), FF -9.4 to
                                   +8.7 ps (margin +12.6); lane-to-lane skew 38.5 ps
                                   SS, 28.7 ps FF
Cells and outline                  pass, SLVT 3.16% of cells
Scan shift                         8 chains, 2,294 shift cycles at 5 ns, pass
Four-state, RTL and netlist        pass
slot_sync latency                  3 tx_clk cycles on the RTL and on the netlist
                                   (zero delay, SS and FF delays), limit 4
=================================  ==================================================

5 Not done
==========

- The release bars and the hand-off views were run on signoff-05's layout,
  which is release 1.0, and not on this one.
- The deck checked 69 of the die's 345 windows.
- The ECO's hold buffer on rdreq_ready is still chosen without a wire on
  its new net (-38.6 ps before eco_vt).

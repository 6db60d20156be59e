=====================================================================
signoff-19: clean build of 233c435, release 1.0.1
=====================================================================

1 Run
=====

The build ran in a fresh clone on this machine (15 cores), with build/ a
link to an empty folder under /var/cache, at commit 233c435, whose flow
is that of 019133e: the ECO keeps the wires of the clock nets that its
repair left alone, all but the nets from the clock pins to their first
buffers. ``make finish NUM_CORES=14`` built the layout, and ``signoff
run`` (with ``--record``) and ``make own`` then ran side by side on it at
a lower priority, as the two halves of ``make signoff``. The second build
of the same commit, signoff-20, ran beside it, with its detailed route
only after this build's ECO for memory. Figures that rest on the SRAMs'
abstract, typical-only views are estimates.

The picture shows the final layout (layout_image.py on the final stage's
box listing).

.. image:: signoff-19.png
   :width: 400

2 Stages
========

Stage times, and each stage's own report of clk_core (slack in ps, setup
at SS and hold at FF), are listed below. The tree stage and global route
ran while signoff-20's stages up to global route shared the machine, and
took longer than in signoff-17 (32.9 and 17.4 minutes).

==================  ========  ==========  =========  =======================================
Stage               Minutes   Setup (SS)  Hold (FF)  Notes
==================  ========  ==========  =========  =======================================
synthesis           2.8                              database equal to signoff-17's
floorplan to scan   2.8                              databases equal to signoff-17's
placement           11.3                             legalized wire length 319,766.6 um
                                                     (signoff-17: 319,766.5)
clock trees         49.4                             database equal to signoff-17's
tree repair         6.2       +7.3        +4.0       6,162 hold buffers; database equal to
                                                     signoff-17's
global route        25.0      -2.6        +2.4       overflow 0, 558 hold buffers; four
                                                     request paths under 0 on global route's
                                                     parasitics, as in signoff-17
detailed route      48.3      +8.0        -3.9       0 violations; database equal to
                                                     signoff-17's
ECO                 59.8      +16.7       +5.0       177 hold buffers for 313 endpoints;
                                                     1,203 clock nets keep their wires;
                                                     eight router passes, 0 violations
ECO check           3.1       +16.7       +5.0       pass (margins 3 ps and 1 ps)
eco_vt              3.6       +16.7       +5.0       no path under 5 ps, no cell swapped
==================  ========  ==========  =========  =======================================

The placement took the other orientation of the two response registers
that optimize_mirroring sets differently between runs (signoff-17 and
signoff-18 had 319,766.5 um), and the tree stage, which resets every
cell's orientation, gave the same database. From there on every stage
database up to detailed route equals signoff-17's, and the ECO repeated
the run of 019133e's ECO recorded in signoff-17, section 5, pass for pass:

::

   eco: after repair, before routing: worst setup slack 14.7 ps, worst hold slack 6.0 ps
   eco: 59296 signal wires removed, 1203 clock nets keep their wires
   eco: routed and extracted: worst setup slack 16.7 ps, worst hold slack 5.0 ps
   eco_check: setup 16.7 ps >= 3.0 ps and hold 5.0 ps >= 1.0 ps after routing
   eco_vt: 0 cells to swap

The router's passes read 16,609, 2,001, 1,269, 85, 6, 4, 4 and 0
violations (46.1 minutes), with a peak of 27.5 GB.

3 Sign-off
==========

Fill and the GDS took 6.0 minutes. ``signoff run`` with ``--record`` then
ran on the final layout beside ``make own``, both at a lower priority,
while signoff-20's detailed route held the machine, and took 53.5 minutes:

::

   PASS  slack        36 of 36 items passed, 445 s
   PASS  drc          3 of 3 items passed, 2920 s
   SIGNOFF PASS txseg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lies outside the project's working folder, so sign-off found no
lock to compare (not applicable). Its figures are below. Timing, power and
IR figures are estimates.

==============================  ==============================================
Figure                          Result
==============================  ==============================================
Setup, SS                       +16.7 ps at registers and macro pins
                                (tracker_sram addr_in[5]), +9.6 ps at the
                                lane outputs (tx_data2[19]), func and shift
Hold, FF                        +5.0 ps, func and shift
                                (g_entry[3] address[22]/SI)
Hold at the lane outputs, SS    +8.4 ps (tx_data1[33])
Clock-pin slew, TT              45.0 ps
Placed cells                    59,369
Wire length                     463,371 um, 616,899 vias, 0 violations
Static IR drop                  VDD 1.08% (7.53 mV), VSS 1.06% (7.41 mV)
Power, TT                       81.8 mW, 13.1 mW in the clock network
DRC                             0 markers in 69 of the 345 windows
Coverage                        99.50% lines, 99.58% branches
Mutants                         28 of 30, 18 of 20 in control logic
==============================  ==============================================

4 Own checks and hand-off
=========================

``make own`` passed. Its results, with those of signoff-17's final layout,
which is the same database, are listed below.

============================  ============================================
Item                          Result
============================  ============================================
Clock trees                   clk_core 320.2 ps insertion, 69.9 ps skew at
                              SS; 236.3 and 59.5 at FF; tx_clk 38.7 and
                              hclk 4.7 ps of skew at SS; pass
Lane pin window               margin +8.4 ps at SS and +12.7 ps at FF;
                              lane-to-lane tx_fclk skew 38.7 ps at SS and
                              29.0 ps at FF; pass
West ports                    request registers -0.7 ps (SS) and -0.0 ps
                              (FF) from the mean on average, response
                              registers -3.0 and -1.5 ps; request setup at
                              SS +23.3 ps and hold at FF +12.6 ps, response
                              +18.3 and +13.0 ps; no repair hold buffer;
                              pass
Cells and outline             SLVT 3.35% of cells, utilization 60.51%; pass
Scan shift                    8 chains, 2,294 shift cycles at 5 ns; pass
Four-state                    RTL and netlist, 4,000 ns after power-up; pass
slot_sync latency             worst 3 tx_clk cycles on the RTL and on the
                              netlist, limit 4; pass
============================  ============================================

The lane pin-window report of this run is signoff-19-pin-window.rst, and
the west-ports table of the runs holds this layout's rows. ``make
handoff`` built the views from this layout and read each one back:

::

   PASS lef (1 s)
     abstract: txseg BLOCK, 144.288 x 229.500 um, 1201 pins
   PASS physical (27 s)
     physical netlist: 146347 instances, 86969 fill, decap and tap, 9 macros, 0 supply pins open
   PASS timing_func_SS (79 s)
     timing func SS setup: worst slack 9.6 ps, total negative 0.0 ps, 0 failing endpoints
     timing func SS hold: worst slack 8.4 ps, total negative 0.0 ps, 0 failing endpoints
   PASS timing_func_FF (69 s)
     timing func FF hold: worst slack 5.0 ps, total negative 0.0 ps, 0 failing endpoints
   PASS netlists: 59378 instances with a function in both

5 Release run
=============

``make release`` ran sign-off with its release bars on the same final
layout, which compare every figure with the recorded run's, at a lower
priority beside signoff-20's second detailed route, and took 63 minutes:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txseg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

6 Not done
==========

- The second clean build of this commit (signoff-20) had not reached
  sign-off when this record was written, so release 1.0.1 is not yet
  released.
- The run's checks ran at a lower priority beside signoff-20's detailed
  route; the figures do not depend on it, the times do.

=========================================================================
signoff-24: regrouped west taps, critical-net global route, ECO hold 8 ps
=========================================================================

1 Run
=====

Run signoff-24 lays out the RTL of commit e71cfce (second looks walked
over the tracker entries) with the flow of commit fca6f73. Its stages up
to placement are those of signoff-23, whose inputs are unchanged, copied
into a fresh clone's build folder. From the tree stage on the build ran
there with ``make finish NUM_CORES=14``, with three changes against
signoff-23:

- the eight response control registers share the request tap (b59c671),
- global route takes the worst 1% of nets first, on low-resistance layers
  (9883fee),
- the ECO repairs hold to 8 ps (da9214a).

``signoff run`` (with ``--record``) and ``make own`` then ran side by side
on the final layout at a lower priority. Figures that rest on the SRAMs'
abstract, typical-only views are estimates.

The picture shows the final layout (layout_image.py on the final stage's
box listing).

.. image:: signoff-24.png
   :width: 400

2 Stages
========

Stage times, and each stage's own report of clk_core (slack in ps, setup
at SS and hold at FF), are listed below.

==================  ========  ==========  =========  =======================================
Stage               Minutes   Setup (SS)  Hold (FF)  Notes
==================  ========  ==========  =========  =======================================
placement           3.0                              as signoff-23 (328,314.7 um)
clock trees         16.6                             111 request registers on 7 leaves,
                                                     128 on each response group
tree repair         2.1       +4.9        +4.3       6,183 hold buffers
global route        11.9      -0.4        -2.1       overflow 0, 2 hold buffers;
                                                     592,111 um of global wire
detailed route      20.9      +11.4       -5.2       0 violations, 478,540 um
ECO                 25.1      +13.7       +3.8       935 cells changed, 36 hold buffers;
                                                     1,211 clock nets keep their wires;
                                                     five router passes, 0 violations
ECO check           0.8       +13.8       +3.8       pass (margins 3 ps and 1 ps)
eco_vt              1.0       +13.8       +3.8       no cell swapped
finish and GDS      1.6
==================  ========  ==========  =========  =======================================

The ECO read +11.4 ps of setup and +8.0 ps of hold before its routing and
lost 4.2 ps of hold in it:

::

   eco: after repair, before routing: worst setup slack 11.4 ps, worst hold slack 8.0 ps
   eco: 59209 signal wires removed, 1211 clock nets keep their wires
   eco: routed and extracted: worst setup slack 13.7 ps, worst hold slack 3.8 ps
   eco_check: setup 13.8 ps >= 3.0 ps and hold 3.8 ps >= 1.0 ps after routing
   eco_vt: 0 cells to swap

3 Sign-off
==========

Sign-off ran beside ``make own`` and took 16.4 minutes:

::

   PASS  slack        36 of 36 items passed, 116 s
   PASS  crossings    10 of 10 items passed, 85 s
           note: listed with a reason, and not verified: other/rst_core_n
   PASS  gatesim      24 of 24 items passed, 871 s
   PASS  mutants      2 of 2 items passed, 964 s
   PASS  ir           2 of 2 items passed, 974 s
   SIGNOFF PASS txseg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are below, beside signoff-21's. Timing, power and IR figures
are estimates.

==============================  ============================  ============================
Figure                          signoff-21                    signoff-24
==============================  ============================  ============================
Setup at SS, registers          +12.7 ps (rdrsp_data[209])    +14.1 ps (rdrsp_data[330])
Setup at SS, lane outputs       +9.8 ps (tx_data0[62])        +9.3 ps (tx_data0[58])
Hold at FF, func and shift      +2.6 ps                       +3.8 ps (head_body[0][15] to
                                                              frame_lane[465] SI)
Hold at SS, lane outputs        +8.4 ps                       +8.6 ps (tx_data2[34])
Port register window, SS        19.0 ps of 44.4               17.7 ps of 44.4
Clock-pin slew, TT              44.4 ps                       44.9 ps
Placed cells, cell area         61,157; 10,667.9 um2          60,600; 10,540.4 um2
Wire length                     482,741 um, 640,294 vias      478,813 um, 671,399 vias
Static IR drop, VDD and VSS     1.13%, 1.16%                  1.42% (9.92 mV), 1.40% (9.83 mV)
Power, TT                       82.8 mW (clock 13.7)          82.0 mW (clock 13.0)
DRC                             0 in 69 of 345 windows        0 in 69 of 345 windows
Coverage, lines and branches    99.76%, 99.80%                99.76%, 99.60%
Mutants                         28 of 30, 18 of 20            28 of 30, 18 of 20
gatesim                         24 of 24                      24 of 24
==============================  ============================  ============================

The worst IR drop lies at a clk_core leaf buffer (clkbuf_leaf_26, at x 48.3,
y 157.4 um). Branch coverage misses tracker.sv line 545's else, a look that
finds its message with segments outstanding again, which no run reaches.

4 Own checks
============

``make own`` took 10.7 minutes and failed one of its nine checks, west
ports. Its results are listed below.

============================  ============================================
Item                          Result
============================  ============================================
Clock trees                   clk_core 297.4 ps insertion, 53.2 ps skew at
                              SS; 211.6 and 44.5 at FF; tx_clk 33.6 and
                              hclk 3.9 ps of skew at SS; pass
Lane pin window               margin +8.6 ps at SS and +12.8 ps at FF;
                              lane-to-lane tx_fclk skew 38.0 ps at SS and
                              27.8 ps at FF; pass
West ports                    request registers -12.3 ps (SS) and -5.3 ps
                              (FF) from the reference on average, response
                              registers -7.6 and -2.3 ps; no hold buffer
                              on a west path; fail, 48 request registers
                              at SS
Cells and outline             SLVT 3.37% of cells, starting utilization
                              52.14% against 52% +/-0.5; pass
Scan shift                    8 chains, 2,294 shift cycles at 5 ns; pass
Four-state                    RTL and netlist, 4,000 ns after power-up; pass
slot_sync latency             worst 3 tx_clk cycles on the RTL and on the
                              netlist, limit 4; pass
============================  ============================================

The response control registers, now on the request tap, are within their
aim, and no west path carries a hold buffer. The request group, however,
clocks 10.1 to 14.6 ps before its aim of 2 ps before the reference at SS
(48 of its 103 registers beyond 10 ps), for example:

::

   MISS  scheduler.issue_unit.rdreq_data[57]$_DFFE_PP_ (request) clocked -16.6 ps from the reference, -14.6 ps from its aim
   MISS  scheduler.issue_unit.build_seg_valid$_SDFF_PP0_ (request) clocked -13.5 ps from the reference, -11.5 ps from its aim
   WEST PORTS FAILED (slow, 48)
   WEST PORTS PASSED (fast)

The taps are set at the tree stage 6 ps later than their final aims, for
the drift to the final extraction measured in signoff-13. The own check at
the tree stage and on the final layout read, for the request group's mean
at SS:

==============  ==============  ==============  ======
Run             Tree stage      Final layout    Drift
==============  ==============  ==============  ======
signoff-21      +3.7 ps         -3.8 ps         -7.5
signoff-24      +0.5 ps         -12.3 ps        -12.8
==============  ==============  ==============  ======

The response groups drifted by -5.5 ps (signoff-21) and -7.8 ps here. The
own check's reference, the mean clock arrival of all clk_core sinks, and
the request group's own arrival split the drift as follows (SS, ps):

==============  ========================  ========================
Run             Mean of all sinks         Request group
==============  ========================  ========================
signoff-21      266.0 to 244.0 (-22.0)    269.7 to 240.2 (-29.5)
signoff-24      267.9 to 250.3 (-17.6)    268.4 to 238.0 (-30.4)
==============  ========================  ========================

The request tap's arrival fell by about 30 ps in both builds. The rest of
the tree fell 4.4 ps less in this build, so the mean stayed later and the
request group ended early against it. Which of this build's changes slowed
the tree's routed wires (global route's critical-net order, or the ECO) was
not measured, and the flow's allowance was not changed on one build's
figure. Sign-off's setup and hold pass on every west path (request setup at
SS +28.4 ps, hold at FF +18.6 ps).

A trial on copies of the final database put one more buffer ahead of the
request tap, beside it, and ran the own check with the final extraction
(the new net between the buffer and the tap without parasitics). Neither
copy went through routing, the ECO or sign-off.

======================  ===================  ===================  ==========
Buffer ahead of tap     Request mean, SS     Request mean, FF     Misses
======================  ===================  ===================  ==========
none (final layout)     -12.3 ps             -5.3 ps              48 SS
SLVT BUFx12f            +0.7 ps              +3.2 ps              0
LVT BUFx2               +11.6 ps             +8.0 ps              104 SS, 67 FF
======================  ===================  ===================  ==========

With the BUFx12f the request paths read +40.8 ps of setup at SS and +9.2 ps
of hold at FF, and the response control registers on the same tap +9.9 ps
of hold at FF. Setting the taps again on the routed database, in the ECO,
would take the drift out of the aim.

5 Release run and hand-off
==========================

Sign-off with its release bars, which compare every figure with the
recorded run's, ran on the same final layout (the recipe of ``make
release``, run by hand in the build's clone) and took 17.2 minutes:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txseg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make handoff`` built the views from this layout and read each one back:

::

   PASS lef (0 s)
   PASS physical (6 s)
     physical netlist: 146553 instances, 85944 fill, decap and tap, 9 macros, 0 supply pins open
   PASS timing_func_SS (21 s)
     timing func SS setup: worst slack 9.3 ps, total negative 0.0 ps, 0 failing endpoints
     timing func SS hold: worst slack 8.6 ps, total negative 0.0 ps, 0 failing endpoints
   PASS timing_func_FF (21 s)
     timing func FF hold: worst slack 3.8 ps, total negative 0.0 ps, 0 failing endpoints
   PASS netlists: 60609 instances with a function in both

The lane pin-window report of this run is signoff-24-pin-window.rst.

6 Not done
==========

- The west-ports own check fails, as above.

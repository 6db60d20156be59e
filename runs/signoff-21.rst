=====================================================================
signoff-21: clean build of the mended RTL (commit d43fa0b)
=====================================================================

1 Run
=====

The RTL changed after release 1.0.1's builds, for the faults in rows V6 to
V9 of the design review: frame outcomes no longer wait for completion-queue
room and rank first in the tracker, an acknowledgment waits while an
outcome is held or queued, a frame incomplete at its read deadline is
dropped without a move, and rst_core_n gates the clk_core handshake ports.
The flow is that of release 1.0.1 (233c435) unchanged, and the constraints
differ only in a comment on the reset gate's paths.

The build ran in a fresh clone on this machine (15 cores), with build/ a
link to an empty folder under /var/cache, at commit d43fa0b, with
``make finish NUM_CORES=14``. The clone was then brought to commit 3c4e353,
which changes only the testbench and the documents, and ``signoff run``
(with ``--record``) and ``make own`` ran side by side on the final layout at
a lower priority. Figures that rest on the SRAMs' abstract, typical-only
views are estimates.

The picture shows the final layout (layout_image.py on the final stage's
box listing).

.. image:: signoff-21.png
   :width: 400

2 Stages
========

Stage times, and each stage's own report of clk_core (slack in ps, setup
at SS and hold at FF), are listed below. Testbench work at up to 8 threads
shared the machine until the ECO.

==================  ========  ==========  =========  =======================================
Stage               Minutes   Setup (SS)  Hold (FF)  Notes
==================  ========  ==========  =========  =======================================
synthesis           2.0
floorplan to scan   1.7
placement           5.7                              legalized wire length 337,731.6 um
                                                     (signoff-19: 319,766.6)
clock trees         24.3
tree repair         3.7       +3.0        +2.3       6,209 hold buffers
global route        16.1      +0.3        +6.0       overflow 0, 532 hold buffers
detailed route      37.3      +6.9        -2.3       0 violations, 483,056 um
ECO                 29.6      +12.9       +2.6       301 hold buffers; 1,265 clock nets keep
                                                     their wires; five router passes,
                                                     0 violations
ECO check           1.0       +16.9       +2.6       pass (margins 3 ps and 1 ps)
eco_vt              1.1       +16.9       +2.6       no path under 5 ps, no cell swapped
finish and GDS      1.9
==================  ========  ==========  =========  =======================================

The placement report, with ideal clocks, read -34.4 ps on rdreq_ready's
paths to the request header registers and -18.4 ps on the new path from
rst_core_n through the gate to rdreq_valid, whose pin lies on the north
edge and the port on the west edge, about 300 um away. After the trees the
gate's path read +11.8 ps against its bound (one clk_core period less
rdreq_valid's output budget, 311.1 ps), through four buffers. Global
route's repair (margin 20 ps) took clk_core from -62.9 ps, on the
outcome queue of transfer_report, to +0.3 ps with 117 threshold-voltage
swaps.

The ECO's lines:

::

   eco: after repair, before routing: worst setup slack 11.8 ps, worst hold slack 6.0 ps
   eco: 60985 signal wires removed, 1265 clock nets keep their wires
   eco: routed and extracted: worst setup slack 12.9 ps, worst hold slack 2.6 ps
   eco_check: setup 16.9 ps >= 3.0 ps and hold 2.6 ps >= 1.0 ps after routing
   eco_vt: 0 cells to swap

The detailed router's passes read 16,101, 2,170, 1,516, 87, 6, 4, 4 and 0
violations, with a peak of 26.0 GB, and the ECO's 17,504, 1,986, 1,295, 64
and 0, with a peak of 27.3 GB. Hold fell 3.4 ps from the ECO's estimate to
its routed extraction, within the 5 ps that the ECO's margins allow.

A dry run of make (``make -n finish``) in the clone after the build re-ran
the flow's GDS merge inside its own work folder and appended two lines to
the stage times; the final GDS and database were not rewritten.

3 Sign-off
==========

The first ``signoff run`` on the final layout failed crossings: 315
crossings had no entry, rst_core_n into the registers behind the four gated
handshake inputs (314) and transmitter.slot_count[15] into the core's slot
count synchronizer (synthesis had merged the Gray copy's top bit with the
count's). It was stopped, the configuration listed both (commit 18d73da;
the gate's crossings as scheme "other" with their reason), ``signoff run
--only crossings`` passed on the same layout, and the whole sign-off ran
again with ``--record``, beside nothing but a documentation task, and took
15.8 minutes:

::

   PASS  crossings    10 of 10 items passed, 89 s
           note: listed with a reason, and not verified: other/rst_core_n
   PASS  slack        36 of 36 items passed, 116 s
   PASS  gatesim      24 of 24 items passed, 804 s
   PASS  mutants      2 of 2 items passed, 937 s
   SIGNOFF PASS txseg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are below. Timing, power and IR figures are estimates.

==============================  ==============================================
Figure                          Result
==============================  ==============================================
Setup, SS                       +12.7 ps at registers (rdrsp_data[209] into
                                response_data[209]), +9.8 ps at the lane
                                outputs (tx_data0[62]); func
Hold, FF                        +2.6 ps, func and shift (g_entry[35]
                                remaining_m1[6] to g_entry[6] SI)
Hold at the lane outputs, SS    +8.4 ps (tx_data0[36])
Port register window, clk_core  19.0 ps at SS, 20.3 ps at FF, of 44.4 ps
Clock-pin slew, TT              44.4 ps
Placed cells                    61,157; cell area 10,667.9 um2
Wire length                     482,741 um, 640,294 vias, 0 violations
Static IR drop                  VDD 1.13% (7.91 mV), VSS 1.16% (8.09 mV)
Power, TT                       82.8 mW, 13.7 mW in the clock network
DRC                             0 markers in 69 of the 345 windows
Coverage                        99.76% lines, 99.80% branches
Mutants                         28 of 30, 18 of 20 in control logic
gatesim                         24 of 24 runs on the synthesized and final
                                netlists, from random starts and all ones
==============================  ==============================================

The figures of signoff-19, the last layout of the RTL before the mends,
built by the same flow, are set beside them below.

==============================  ===============  ===============
Figure                          signoff-19       signoff-21
==============================  ===============  ===============
Setup at SS, registers          +16.7 ps         +12.7 ps
Setup at SS, lane outputs       +9.6 ps          +9.8 ps
Hold at FF                      +5.0 ps          +2.6 ps
clk_core skew at SS (own)       69.9 ps          62.4 ps
Lane pin-window margin, SS      +8.4 ps          +8.4 ps
Cell area at sign-off           10,247.6 um2     10,667.9 um2
Placed cells                    59,369           61,157
Wire length                     463,371 um       482,741 um
IR drop, VDD and VSS            1.08%, 1.06%     1.13%, 1.16%
Power, TT                       81.8 mW          82.8 mW
==============================  ===============  ===============

4 Own checks
============

``make own`` ran beside the first sign-off, took 11.9 minutes and failed
two of its nine checks. Its results are listed below.

============================  ============================================
Item                          Result
============================  ============================================
Clock trees                   clk_core 300.0 ps insertion, 62.4 ps skew at
                              SS; 219.7 and 60.4 at FF; tx_clk 40.6 and
                              hclk 7.4 ps of skew at SS; pass
Lane pin window               margin +8.4 ps at SS and +12.8 ps at FF;
                              lane-to-lane tx_fclk skew 30.3 ps at SS and
                              24.4 ps at FF; pass
West ports                    request registers -3.8 ps (SS) and +0.8 ps
                              (FF) from the mean on average, response
                              registers -5.5 and 0.0 ps; request setup at
                              SS +22.7 ps, response +12.7 ps; fail, 7
                              misses at each corner (below)
Cells and outline             SLVT 3.39% of cells, starting utilization
                              52.68% against 52% +/-0.5; fail
Scan shift                    8 chains, 2,335 shift cycles at 5 ns; pass
Four-state                    RTL and netlist, 4,000 ns after power-up; pass
slot_sync latency             worst 3 tx_clk cycles on the RTL and on the
                              netlist, limit 4; pass
============================  ============================================

The west-ports misses at SS:

::

   MISS  datapath.response_fill.fill_busy$_DFF_P_ (response) clocked +6.1 ps from the reference, +11.1 ps from its aim
   MISS  datapath.response_fill.fill_busy$_DFF_P_ takes its input through the hold buffer hold10555
   MISS  datapath.response_fill.returned_segment[1]$_DFF_P_ (response) clocked +6.0 ps from the reference, +11.0 ps from its aim
   MISS  datapath.response_fill.returned_segment[1]$_DFF_P_ takes its input through the hold buffer hold10826
   MISS  datapath.response_fill.returned_frame[1]$_DFF_P_ (response) clocked +5.2 ps from the reference, +10.2 ps from its aim
   MISS  datapath.response_fill.returned_frame[0]$_DFF_P_ (response) clocked +5.2 ps from the reference, +10.2 ps from its aim
   MISS  scheduler.issue_unit.build_seg_valid$_SDFF_PP0_ takes its input through the hold buffer hold7973

The lane pin-window report of this run is signoff-21-pin-window.rst.

The three hold buffers were placed by the tree stage's repair and are in
every database from there on. The four response control registers, fed by
rdrsp_valid and rdrsp_tag, clock 10.2 to 11.2 ps from their aim at SS and
FF, against the check's 10 ps. Sign-off's timing passes on every one of
these paths. The starting utilization follows from the fixed die and the
larger cell area of the mended RTL (placement 9,200.4 um2 of cells).

5 Release run and hand-off
==========================

Sign-off with its release bars, which compare every figure with the
recorded run's, ran on the same final layout (the recipe of ``make
release``, run by hand so that make would not judge the stages again after
the clone had moved to a later commit) and took 16.6 minutes:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txseg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make handoff`` built the views from this layout and read each one back:

::

   PASS lef (1 s)
     abstract: txseg BLOCK, 144.288 x 229.500 um, 1201 pins
   PASS physical (6 s)
     physical netlist: 147697 instances, 86531 fill, decap and tap, 9 macros, 0 supply pins open
   PASS timing_func_SS (21 s)
     timing func SS setup: worst slack 9.8 ps, total negative 0.0 ps, 0 failing endpoints
     timing func SS hold: worst slack 8.4 ps, total negative 0.0 ps, 0 failing endpoints
   PASS timing_func_FF (21 s)
     timing func FF hold: worst slack 2.6 ps, total negative 0.0 ps, 0 failing endpoints
   PASS netlists: 61166 instances with a function in both

6 Not done
==========

- The second clean build of the same RTL and flow is signoff-22; every
  stage database equals this run's.
- The west-ports and cells-and-outline own checks fail, as above.

=========================================================================
signoff-17: clean build of 50db45b, stopped by the ECO check on hold
=========================================================================

1 Run
=====

The build ran in a fresh clone on this machine (15 cores), with build/ a
link to an empty folder under /var/cache, by ``make signoff NUM_CORES=14
RECORD=--record`` at commit 50db45b (the flow of da2011e: request taps
aimed 2 ps before the mean clk_core arrival, response taps 5 ps (SS) and
3 ps (FF) before it). The second build of the same commit, signoff-18,
ran beside it. The ECO check stopped the build on a hold miss of -0.3 ps
at FF, so it gave no final layout. Section 4 gives the cause and the fix
(commits 960db8c and 019133e), and section 5 the run of that fix from
this build's routed database. Figures that rest on the SRAMs' abstract, typical-only
views are estimates.

The picture shows the final layout of section 5 (layout_image.py on the
final stage's box listing).

.. image:: signoff-17.png
   :width: 400

2 Stages
========

Stage times, and each stage's own report of clk_core (slack in ps, setup at
SS and hold at FF), are listed below.

==================  ========  ==========  =========  =======================================
Stage               Minutes   Setup (SS)  Hold (FF)  Notes
==================  ========  ==========  =========  =======================================
synthesis           2.7                              database equal to signoff-18's
floorplan to scan   2.2                              databases equal to signoff-18's
placement           8.1                              legalized wire length 319,766.5 um,
                                                     database equal to signoff-18's
clock trees         32.9                             database equal to signoff-18's and to
                                                     the trial of da2011e (signoff-15)
tree repair         4.3       +7.3        +4.0       6,162 hold buffers; database equal to
                                                     signoff-18's and to that trial
global route        17.4      -2.6        +2.4       overflow 0, 558 hold buffers; four
                                                     request paths under 0 on global route's
                                                     parasitics
detailed route      42.7      +8.0        -3.9       0 violations; database equal to
                                                     signoff-18's and to that trial
ECO                 45.9      +13.1       -0.3       177 hold buffers for 313 endpoints,
                                                     whole block routed again, 0 violations
ECO check           1.7       +13.1       -0.3       stopped: hold under its 1 ps margin
==================  ========  ==========  =========  =======================================

Detailed routing ran while signoff-18's stages up to global route shared
the machine at a lower priority. The own checks of the trial of da2011e,
run on the same routed database (it is equal to the byte), read request
registers 0.6 ps before the mean at SS and 0.1 ps after it at FF, +22.1 ps
of setup at SS and +13.0 ps of hold at FF on the request paths, and +8.3 ps
of setup at SS and +13.3 ps of hold at FF on the response paths.

3 The ECO check's miss
======================

The ECO read +14.7 ps of setup and +6.0 ps of hold after its repair and
before its routing. Routed and extracted, its check stopped the build:

::

   eco_check: worst setup slack 13.1 ps, worst hold slack -0.3 ps
   eco_check: miss: hold -0.3 ps (margin 1.0): scheduler.cursor_unit.g_entry[9].cursor.id[6]$_DFF_P_/QN -> scheduler.cursor_unit.g_entry[29].cursor.address[33]$_DFF_P_/SI

The path is a scan connection from one cursor entry to another, with no
cell between the two flops. Each flop sits behind its own clone of its
entry's clock gate, and both clones hang on one leaf buffer
(clkbuf_leaf_23_clk_core_port). The table below reads it at FF on the
routed database with its extraction and on the ECO's database with its
own (ps).

=====================================  ==============  ==============
Point                                  Detailed route  ECO
=====================================  ==============  ==============
Launch clock at id[6]/CLK              179.29          180.45
Clock to QN and wire to SI             32.58           32.40
Capture clock at address[33]/CLK       218.16          224.69
Clock reconvergence pessimism          -27.45          -26.56
Library hold time                      6.85            7.00
Slack                                  +6.32           -0.28
=====================================  ==============  ==============

The data path did not change. The capture clock arrived 6.5 ps later, on
the leaf net from clkbuf_leaf_23 to the capture side's gate clone and on
that clone's own net (4.89 ps of wire to the flop's pin before, 8.36 ps
after). The ECO removed every wire but the supplies' and routed the whole
block again along its global routes, the clock nets too, so the clock
wires took other paths. Its repair had not touched this endpoint, which
read +6.3 ps against the 6 ps hold margin.

4 Fix
=====

The ECO now keeps the wires of the clock nets that its repair left alone
and routes the signal nets again along their global routes (commit
960db8c). Should the router stop on the kept wires, the ECO drops every
wire and routes the whole block as before. The margins stay as they were
(repair to 10 ps of setup and 6 ps of hold, accept 3 ps and 1 ps).

The first run of it, from this build's routed database in the same clone,
kept the wires of 1,210 clock nets and removed 59,289. The router's passes
read the following numbers of violations, against the whole block's
routing in the ECO of section 2:

======  ====================  =====================
Pass    Clock wires kept      Every wire routed
======  ====================  =====================
1       16,613                2,167
2       2,018                 1,551
3       1,259                 76
4       stopped               0
======  ====================  =====================

After its fourth pass the router stopped:

::

   Error: hclk 1 pin not visited #guides = 22
   Error: checkConnectivity break, net hclk
   [ERROR DRT-0206] checkConnectivity error.
   eco: detailed route stopped (DRT-0206); every wire is removed and the whole block routed again

This is the net from the hclk pin to its first buffer, and the same stop as
in signoff-04's incremental routing. The fallback would have routed the
whole block as in section 2, so the run was stopped there, an hour in.
Commit 019133e also routes again every clock net that has a pin of the
block, since a change on a domain's common path moves all its registers
alike and so leaves their hold against each other as it was.

5 ECO of 019133e
================

The clone was moved to commit 019133e and ``make signoff NUM_CORES=14
RECORD=--record`` ran again. The stages up to detailed route had unchanged
inputs and did not run, so the ECO started from this build's routed
database, as in section 2. Its repair was the same (177 hold buffers,
+14.7 ps and +6.0 ps before routing). The ECO kept the wires of 1,203
clock nets and removed 59,296, and the router ran eight passes (16,609,
2,001, 1,269, 85, 6, 4, 4 and 0 violations) in 45.5 minutes:

::

   eco: 59296 signal wires removed, 1203 clock nets keep their wires
   eco: 0 violations left
   eco: routed and extracted: worst setup slack 16.7 ps, worst hold slack 5.0 ps
   eco_check: setup 16.7 ps >= 3.0 ps and hold 5.0 ps >= 1.0 ps after routing
   eco_vt: 0 cells to swap

Against the whole block's routing of section 2, the ECO kept 3.6 ps more
setup and 5.3 ps more hold, and its hold fell by 1.0 ps from its estimate
before routing, where it had fallen by 6.3 ps. eco_vt found no path under
its 5 ps threshold, so no cell took its SLVT twin.

6 Sign-off and own checks
=========================

Fill and GDS followed, and ``signoff run`` (with ``--record``) and ``make
own`` ran side by side on the final layout, each started by hand after the
GDS, as the two halves of ``make signoff``. The table below gives what had
ended when this record was written.

============================  ============================================
Item                          Result
============================  ============================================
Sign-off: slack               pass (36 of 36); clk_core setup at SS
                              +16.7 ps, hold at FF +5.0 ps in both modes
Sign-off: lvs, routing,       pass
electrical, parasitics,
corners, grid, placement,
size, structure, design,
crossings, equiv, bench,
coverage
Own: clock trees              clk_core 320.2 ps insertion, 69.9 ps skew at
                              SS; 236.3 and 59.5 at FF; tx_clk 38.7 and
                              hclk 4.7 ps of skew at SS; pass
Own: lane pin window          margin +8.4 ps at SS and +12.7 ps at FF;
                              lane-to-lane tx_fclk skew 38.6 ps at SS and
                              29.0 ps at FF; pass
Own: west ports               pass (table below)
Own: cells and outline        pass, SLVT 3.35% of cells
Own: scan shift               pass, 8 chains, 2,294 shift cycles at 5 ns
Own: four-state, netlist      pass
============================  ============================================

The west port registers on the final layout, against the mean clk_core
arrival (offset mean and range in ps, worst setup at SS and hold at FF):

==========  ======  ======================  ==========  =========
Group       Corner  Offset min, mean, max   Setup (SS)  Hold (FF)
==========  ======  ======================  ==========  =========
request     SS      -4.0, -0.7, +2.8        +23.3
request     FF      -2.5, -0.0, +3.2                    +12.6
response    SS      -8.3, -3.0, +3.5        +18.3
response    FF      -6.1, -1.5, +3.6                    +13.0
==========  ======  ======================  ==========  =========

Both groups sit 1.3 to 2.0 ps later than their final aims (request 2 ps
before the mean at SS and FF, response 5 and 3 ps before it). The check,
which fails on a repair hold buffer on these paths, passed, and the
request group's worst hold at FF read +12.6 ps, against +8.5 ps on
signoff-15's routed layout. The west-ports table of the
runs holds these rows with the earlier builds'.

7 Not done
==========

- This is not a clean build of 019133e: its stages up to detailed route
  ran at 50db45b, whose scripts for them are the same, and the ECO and
  what follows ran at 019133e in the same build folder.
- The rest of sign-off (mutants, gatesim, rtl, macros, power, ir, drc,
  clocks, sdc, constrained, exceptions) and the own slot_sync latency and
  RTL four-state simulations were still running when this record was
  written, so their results and the verdict are not in it.
- ``make release`` and ``make handoff`` did not run.
- The ECO's routing with the clock wires kept has run once. Its first
  pass read 16,609 violations, eight times as many as with every wire
  routed again, and the block still routed clean in eight passes.

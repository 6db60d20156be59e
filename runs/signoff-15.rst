=====================================================================
signoff-15: clean build of 144af96, stopped by the ECO check
=====================================================================

1 Run
=====

The build ran in a fresh clone on this machine (15 cores), with build/ a
link to an empty folder under /var/cache, by ``make signoff NUM_CORES=14
RECORD=--record`` at commit 144af96 (the flow of 93af4c1: an HB4xp67 delay
cell on each response input, taps aimed near the mean with a 6 ps drift
allowance, the finish stage's supply connection of 7753a81). The second
build of the same commit, signoff-16, ran beside it. The build stopped
after the ECO, whose check found a setup miss of -16.7 ps at SS, so no
final layout, sign-off or own check exists for it. Figures that rest on
the SRAMs' abstract, typical-only views are estimates.

The picture shows the ECO's placement (layout_image.py on the ECO's box
listing).

.. image:: signoff-15.png
   :width: 400

2 Stages
========

Stage times, and each stage's own report of clk_core (slack in ps, setup at
SS and hold at FF):

==================  ========  ==========  =========  =======================================
Stage               Minutes   Setup (SS)  Hold (FF)  Notes
==================  ========  ==========  =========  =======================================
synthesis           2.7                              database equal to signoff-13's
floorplan to scan   2.2                              databases equal to signoff-13's
placement           8.8                              legalized wire length 319,766.5 um
                                                     (signoff-13 and signoff-16: 319,766.6),
                                                     see section 4
clock trees         38.4      +8.6        +4.0       database equal to signoff-16's and to
                                                     the earlier tree stage of 93af4c1;
                                                     6,282 hold buffers
global route        19.8      +10.6       +3.0       overflow 0; 558 hold buffers; its DEF
                                                     equal to signoff-16's
detailed route      57.3      -1.7        -2.8       0 violations
ECO                 60.7      -16.6       +3.2       308 hold buffers for 328 endpoints,
                                                     whole block routed again (52.9 min),
                                                     0 violations
ECO check           2.4       -16.7       +3.2       stopped: setup under its 3 ps margin
==================  ========  ==========  =========  =======================================

Detailed routing ran while signoff-16's stages up to global route shared the
machine.

3 The ECO check's miss
======================

The ECO read +10.4 ps of setup and +6.0 ps of hold after its repair and
before its routing. Routed and extracted, its check stopped the build:

::

   eco_check: worst setup slack -16.7 ps, worst hold slack 3.2 ps
   eco_check: miss: setup -16.7 ps (margin 3.0): rdreq_ready -> scheduler.issue_unit.build_seg_valid$_SDFF_PP0_/D

The path at SS, from the ECO's report (data path only):

::

                          577.78  862.28 ^ input external delay
     1    2.47   16.06    4.45  866.73 ^ rdreq_ready (in)
     3   16.80   12.56   17.09  883.82 ^ input3865/Y (BUFx12f_ASAP7_75t_SL)
                 52.80   15.78  899.59 ^ hold12209/A (HB4xp67_ASAP7_75t_L)
     1    7.65  152.17  130.51 1030.10 ^ hold12209/Y (HB4xp67_ASAP7_75t_L)
     1    2.79   44.76   57.36 1095.60 ^ _81460_/Y (AND3x1_ASAP7_75t_L)
                                -16.66   slack (VIOLATED)

The ECO's hold repair put hold12209 on rdreq_ready's 105 um net, before
that net's new wires existed; routed, the buffer drove 7.65 fF and took
130.5 ps. This is the path that took a hold buffer in release 1.0's build
(signoff-05) and, at the tree stage, in the trial whose request tap was
later than this flow's. The check did what it is there for: it handed no
known miss on to eco_vt or sign-off.

The own west-ports check (this commit's aims), read on the routed database
with the ECO's extraction of it and on the ECO's database with its own:

==========  ======  =====================  ==========  =========  ==============================
Database    Corner  Request offset min,    Request     Request    Response offset min, mean,
                    mean, max              setup       hold       max; setup; hold
==========  ======  =====================  ==========  =========  ==============================
routed      SS      +6.0, +9.4, +12.1      +35.2       +16.8      -11.0, -5.9, -0.2; -0.8; +50.2
routed      FF      +4.9, +7.4, +9.8       +124.4      +8.5       -7.3, -3.3, +1.7; +124.4; +16.3
ECO         SS      +5.7, +8.8, +10.4      -16.5       +51.5      -10.6, -5.9, -0.5; +12.9; +50.2
ECO         FF      +4.6, +6.9, +8.4       +112.9      +28.0      -6.7, -3.3, +2.1; +127.5; +13.7
==========  ======  =====================  ==========  =========  ==============================

Both groups lay on their aims (request 9 ps at SS and 3 ps at FF after the
mean, response 8 and 5 ps before it) within the check's 10 ps; on the
ECO's database the check failed only for hold12209. On the routed database
the request group's worst hold at FF was +8.5 ps, on build_seg_valid (port
buffer, wire, one AND3), while its worst setup at SS was +35.2 ps. The
response group's worst setup at SS was -0.8 ps on rdrsp_data[208], whose
port buffer (LVT BUFx4) drives 20 fF to the delay cell beside a register
far from its pin, against +13.4 ps on the next; the ECO's sizing mended it
(+12.9 ps). Their worst hold at FF was +16.3 ps.

So the request group's clock sat where hold, not setup, was short. The
flow after this run (section 5) moves the request taps' final aim to 2 ps
before the mean at both corners and the response taps' to 5 ps (SS) and
3 ps (FF) before it.

4 Repeatability
===============

The placement differs from signoff-16's and signoff-13's in the orientation
of two neighbouring registers, response_data[268] and [269], which
optimize_mirroring flipped the other way, although the flow runs it on one
thread since commit 38347e8. The tool's source (the detailed placer's
mirroring) keeps its net boxes in a hash map keyed by the nets' addresses
and sorts them by length with an unstable sort, so nets of equal length are
visited in an order set by the memory layout; these two registers' gains
tie. The tree stage's legalization then puts every cell back in its row's
orientation (the placement database holds 14,890 mirrored cells, the tree
database none), and the tree databases of this build and signoff-16 were
equal to the byte, as were their clock-tree databases after repair. Their
global-route databases differ in bytes and their DEF files are equal, as in
signoff-13 and signoff-14. A remedy in the scripts (placement with address
randomization off) has not been tried; it is not needed for the later
stages to repeat.

5 Next
======

The flow with the new aims (commit da2011e) was run from this build's scan
database to detailed route. On its routed layout with extraction, the own
checks read the request registers 0.6 ps before the mean at SS and 0.1 ps
after it at FF on average, +13.0 ps of hold at FF on build_seg_valid's
path (here +8.5) and +22.1 ps of setup at SS on the request paths (here
+35.2), the response paths' worst setup at SS +8.3 ps (here -0.8) and
hold at FF +13.3 ps, and clk_core skew 69.9 ps at SS; the west-ports and
clock-tree checks passed. It was not carried through the ECO. Two clean
builds of that flow are still to come.

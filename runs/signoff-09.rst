=======================================================
signoff-09: second clean build of release 1.0.1's flow
=======================================================

1 Run
=====

The build ran in its own fresh clone of commit 2e3ca72 on this machine,
with build/ a link to an empty folder under /var/cache, by
``make signoff NUM_CORES=14 RECORD=--record``. It started 30 minutes into
signoff-08's detailed route, so that its own detailed route followed
signoff-08's ECO routing (each takes about 27 GB). Figures that rest on the
SRAMs' abstract, typical-only views are estimates.

==================  ========
Stage               Minutes
==================  ========
synthesis           2.4
floorplan to scan   3.1
placement           8.7
clock trees         23.1
global route        18.6
detailed route      56.0
ECO                 46.9
eco_vt              2.0
fill and GDS        2.8
==================  ========

The stages took longer than signoff-08's because they shared the machine
with its ECO, sign-off and own checks.

2 Against signoff-08
====================

Every database of the build was compared with signoff-08's (MD5):

===================================  ==========================================
Result                               Against signoff-08
===================================  ==========================================
Synthesized netlist                  identical
Floorplan, grid, scan, placement     identical
Tree, repair, global route           identical
Detailed route, ECO, eco_vt          identical
Final database and netlist           identical
Final SPEF                           identical but for its DATE line
Final GDS                            same geometry (KLayout's LayoutDiff); the
                                     files differ in their header's date
===================================  ==========================================

Two builds of this commit at the pinned thread count therefore repeat
exactly, and signoff-09's layout is signoff-08's.

3 Sign-off and own checks
=========================

Sign-off ran with ``--record`` on the final layout, in the same
``make signoff``, and failed as signoff-08's did, with the same figures
(setup +10.0 ps at SS, hold +1.71 ps at FF, 81.6 mW, 10,238 um2 of cells):

::

   FAIL  clocks       19 of 22 items passed, 1614 s
           fail port_skew/func/SS/clk_core: 0.076893 ns (at most 0.044444), datapath.response_fill.response_data[462]$_DFF_P_/CLK at 0.185, mean 0.2619; 260 of 839 port registers over
   SIGNOFF FAIL txseg (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Of the own checks, the clock-tree and west-ports checks failed and the pin
window, cells and outline and scan shift passed, as on signoff-08. The
four-state and slot_sync checks were still running when this record was
written. Causes and the fix on main are in runs/signoff-08.rst.

=====================================================================
signoff-22: second clean build of the mended RTL
=====================================================================

1 Run
=====

The second clean build of the mended RTL ran in a fresh clone on this
machine, with build/ a link to an empty folder under /var/cache, at commit
c2943b8 (the RTL, constraints and flow of d43fa0b, the sign-off
configuration of 18d73da), with ``make finish NUM_CORES=14``. The clone was
then brought to commit 4a1af87, which adds the testbench's check of design
review row V9, and ``signoff run`` (without ``--record``, so that its
figures were compared with signoff-21's) and ``make own`` ran side by side
on the final layout. Its detailed
route and ECO ran while signoff-21's release run, hand-off and testbench
work shared the machine at times. Figures that rest on the SRAMs' abstract,
typical-only views are estimates.

2 Stages
========

Every stage database of this build is byte-equal to signoff-21's, global
route's included, as are the final netlist and the SPEF's content. Stage
times are listed below.

==================  ========  ==========================================
Stage               Minutes   Database against signoff-21
==================  ========  ==========================================
synthesis           1.7       netlist equal
floorplan to scan   2.5       equal
placement           5.8       equal (337,731.6 um)
clock trees         18.5      equal
tree repair         2.3       equal, 6,209 hold buffers
global route        11.7      equal, 532 hold buffers
detailed route      25.5      equal, passes 16,101 to 0 as in signoff-21
ECO                 27.0      equal, 301 hold buffers, passes 17,504,
                              1,986, 1,295, 64 and 0
ECO check           0.8       pass, setup +16.9 ps, hold +2.6 ps
eco_vt              0.9       no cell swapped
finish and GDS      1.4       final database equal
==================  ========  ==========================================

3 Sign-off
==========

Sign-off took 14.3 minutes and compared every figure with the recorded
run's (signoff-21) without a difference:

::

   PASS  crossings    10 of 10 items passed, 71 s
   PASS  slack        36 of 36 items passed, 104 s
   PASS  bench        17 of 17 items passed, 646 s
   PASS  gatesim      24 of 24 items passed, 768 s
   PASS  mutants      2 of 2 items passed, 853 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txseg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its bench, gatesim and mutants ran the testbench with the check of row V9,
which signoff-21's sign-off had not. ``make own`` gave the same results as
on signoff-21: clock trees, lane pin window, scan shift, four-state and
slot_sync latency pass, and west ports (the same 7 misses at each corner)
and cells and outline (starting utilization 52.68%) fail.

4 Not done
==========

- ``make release`` and ``make handoff`` were not run on this layout; its
  final database equals signoff-21's, on which both passed.
- The two own checks above fail, as on signoff-21. ``make check`` on this
  build's placement fails on the same figure (``FAIL utilization 52.68% at
  the start (setting 52%)``), and ``signoff run --early`` on it passes.

===============================================================
signoff-25: second clean build of the flow of fca6f73
===============================================================

1 Run
=====

Run signoff-25 repeats signoff-24 from an empty build folder, in a fresh
clone of commit bf0c20f, whose RTL and flow equal those of fca6f73, with
``make finish NUM_CORES=14``. Its detailed route started only once
signoff-24's release run had ended, so that no two jobs of about 27 GB ran
together. The clone was then brought to commit 0c2afd0, which changes only
documents and run records, and sign-off ran with its release bars, which
compare every recorded figure with signoff-24's (runs/signoff.csv).

2 Stages
========

Stage times (minutes) and the comparison of each stage's output with
signoff-24's are listed below.

==================  ========  ================================================
Stage               Minutes   Against signoff-24
==================  ========  ================================================
synthesis           1.3       database equal
floorplan to scan   2.1
placement           5.7       database equal (signoff-23's, copied into
                              signoff-24)
clock trees         18.6      database equal
tree repair         2.2       database equal
global route        12.4      reports equal (592,111 um), database bytes differ
detailed route      22.6      reports equal (478,540 um, 677,467 vias), and
                              the ECO's extraction of it equal but for its date
ECO                 27.7      the same lines (+13.7 ps and +3.8 ps after
                              routing); extraction equal but for its date
ECO check           0.8       +13.8 ps and +3.8 ps, pass
eco_vt              1.0       no cell swapped
finish and GDS      1.5       netlist, box listing and reports equal; final
                              extraction equal but for its date; GDS of the
                              same size, 792 bytes apart (its dates)
==================  ========  ================================================

The databases from global route on differ in their bytes, while every
report, netlist and extraction drawn from them is equal. In signoff-22 every
database was equal to the byte; where the bytes differ here was not looked
into.

3 Sign-off
==========

Sign-off with its release bars took 15.2 minutes:

::

   PASS  slack        36 of 36 items passed, 122 s
   PASS  gatesim      24 of 24 items passed, 791 s
   PASS  mutants      2 of 2 items passed, 908 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS txseg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every recorded figure equals signoff-24's within the release bars.

4 Not done
==========

- ``make own`` and ``make handoff`` did not run on this layout; its
  netlist and extraction equal signoff-24's, on which both ran.

===================================================
signoff-14: second clean build, equal to signoff-13
===================================================

1 Run
=====

The second clean build of the same flow ran in a clone of its own on this
machine, with build/ a link to an empty folder under /var/cache, at 14
threads. The clone was made at commit bffc0e3 when signoff-13 reached
detailed routing; ``make grt NUM_CORES=14`` ran while signoff-13 routed,
and ``make signoff NUM_CORES=14 RECORD=--record`` started once signoff-13's
ECO had ended, so that no two detailed routes (about 27 GB each) ran at
once. The clone was brought to commit 7753a81 during its detailed routing,
before its finish stage ran; the commits differ only in the finish stage's
supply connection, so every stage ran the scripts that signoff-13's final
layout was made with. Figures that rest on the SRAMs' abstract,
typical-only views are estimates.

2 Repeatability
===============

Each stage's database was compared with signoff-13's by MD5, and the GDS
record by record:

=====================  ===============================================
Stage                  Against signoff-13
=====================  ===============================================
synthesis              equal
placement              equal (and equal to signoff-08's to signoff-12's)
clock trees            equal (and equal to signoff-12's)
global route           bytes differ; its DEF and route guides, written
                       from both databases, are equal, and so are the
                       stage's log (but for run times) and reports
detailed route         equal
ECO, eco_vt            equal
final database,        equal
netlist
SPEF                   equal but for its date line
GDS                    equal record by record but for the dates of the
                       library and its structures
=====================  ===============================================

The global-route databases differ in data that neither the DEF nor the
guides carry; detailed routing, which reads them, gave equal databases.
The difference was not traced further. Stage times differ, since this
build's stages shared the machine with signoff-13's (global route 21.0
against 17.3 minutes, detailed route 57.4 against 41.7, ECO 57.9 against
48.8).

3 Sign-off and own checks
=========================

Sign-off ran with ``--record`` on the final layout, in the same
``make signoff``, and ended in:

::

   SIGNOFF PASS txseg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure of its report equals signoff-13's (setup +9.7 ps at SS, hold
+3.6 ps at FF, 82.0 mW, 10,266.9 um2 of cells, 465,299 um of wire), but for
the RTL simulation's run time, and the runs/signoff.csv that it wrote in
its clone equals signoff-13's.

The own checks gave the same verdicts as signoff-13's where they had ended
when this record was written: clock trees fail at SS (clk_core skew 87.8 ps,
229.7 to 317.5 ps), lane pin window pass, west ports fail at SS (83 misses)
and pass at FF, cells and outline pass, scan shift pass (8 chains, 2,294
cycles), four-state on the netlist pass. The slot_sync latency runs and
the RTL four-state run were still running and are not recorded for this
run.

4 Not done
==========

Release 1.0.1 was not made on this layout, for the own checks' misses
that it shares with signoff-13.

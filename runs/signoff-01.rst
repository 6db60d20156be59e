=============================================
signoff-01: first full build to sign-off
=============================================

1 Run
=====

A fresh clone of commit 016fa74 (the frozen RTL of commit 84a863e) was built
by ``make signoff RECORD=--record`` with NUM_CORES = 8 into an empty build
folder. The clone was brought forward during detailed routing to commit
ebe2fdc, which changes only the ECO and finish scripts (lane ECO, fill with
both threshold voltages, antenna repair in the ECO) and leaves the inputs of
every earlier stage unchanged, as their content stamps show. Every figure in
sections 2 and 3 is from the flow's own reports, with parasitics estimated
from placement or global routes, and every timing figure rests on the SRAMs'
abstract, typical-only views, so all of them are estimates.

2 Stages
========

Slack is given below in ps, setup at SS and hold at FF, for clk_core.

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Note
   * - placement (ideal clocks)
     - 53,890
     - -27.2
     - -807.8
     - not judged
     - not judged
     - 56.1% utilization
   * - clock trees, after repair
     - 65,470
     - +6.0
     - 0
     - -0.2
     - -0.2
     - 
   * - global route, before repair
     - 65,470
     - -25.7
     - -510.3
     - -10.2
     - -147.2
     - overflow 0
   * - global route, after repair
     - 67,546
     - -9.5
     - -114.6
     - +5.0
     - 0
     - 61.6% utilization, SLVT 113 cells

.. image:: signoff-01.png
   :width: 400

The picture shows the placement after global route. The cells gather in the
middle of the core at the placement density of 0.65 and leave the south-west
and the area north of the payload SRAMs nearly empty, so the local density
where the detailed router struggles is well above the 61.6% average.

After global route the worst clk_core setup paths are the rdrsp port
registers:

.. code-block:: text

   slow  max  clk_core  -9.5  rdrsp_data[469]  datapath.response_fill.response_data[469]$_DFF_P_/D
   slow  max  clk_core  -8.7  rdrsp_data[412]  datapath.response_fill.response_data[412]$_DFF_P_/D
   slow  max  clk_core  -1.3  rdreq_ready      scheduler.issue_unit.rdreq_data[51]$_DFFE_PP_/D

3 Detailed routing
==================

The passes of the detailed router are listed below.

=====  ==========================  ===========  ==========
Pass   Kind                        Time (min)   Violations
=====  ==========================  ===========  ==========
0      initial                     51           22,661
1      optimization                68           3,985
2      optimization                48           2,859
3      optimization                24           142
4      optimization                10           12
5      guides tiles                7.7          5
6      guides tiles                7.7          5
7      stubborn tiles              over 20      5 at 80%
=====  ==========================  ===========  ==========

Peak memory was 26.0 GB at 8 threads. From pass 5 on the router ran on one
thread, and with the limit of 64 passes and five violations left the stage
would have needed several more hours, so the run could not reach its ECO,
GDS and sign-off within the session. After the first pass the violations
were, by type and layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    353      0    198      0     93      0     12      0
   EOL                  0    872      0    341      0    160      0     10      0     27      0      2
   Metal Spacing       39    470      0   1576      0    517      0    439      0     48      0      9
   Recheck             29   3294      0   2552      0    661      0    132      0     19      0      0
   Short                0   1845     79    887     27    217     36    183      5     42      1      1
   eolKeepOut           0   5208      0   1055      0    725      0    332      0    135      0      6

Of the 481 mm of wire, 58% lies on M2 and M3 and 10% on M6 and M7. The
global router had kept back only a quarter of each layer's tracks (ORFS
keeps half), and placement at a density of 0.65 had packed the middle of the
core.

4 Changes for the next build
============================

The flow was changed at the commit that follows this record, without a
routed run behind the changes yet:

- global routing keeps half of each layer's tracks for the detailed router,
- placement density 0.60, the platform's value,
- detailed routing and the ECO's routing stop after ten passes, leaving any
  last violations as a listed miss,
- the clock-tree stage groups the clock gates within 50 um and builds the
  lane pins as the ECO does, so the ECO finds nothing left to change
  (run cts-03).

Moving each register leaf buffer whose sinks lie over 40 um away to their
centre cleared the clock-pin slews in cts-03, but inside the stage it gave
399.7 ps of insertion and 82.1 ps of skew at SS (before the SRAM clock pins
are hung) or 445.7 and 128.0 ps (after), against 386.9 and 69.2 without it,
so it stays out of the flow.

The placement at 0.60 gives clk_core -20.0 ps at SS with ideal clocks
(-27.2 ps at 0.65, 47 endpoints failing in both), 53,882 instances, and
passes the floorplan and scan check and ``signoff --early`` (5 of 5 checks).
Its picture is place-04.png.

.. image:: place-04.png
   :width: 400

5 Not run
=========

The ECO, fill, GDS, extraction, the `signoff` run and the project's own
checks did not run on this layout. No sign-off verdict exists.

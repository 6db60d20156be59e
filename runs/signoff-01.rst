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

The first pass took 51 minutes and left 22,661 violations, the second 68
minutes and 3,985, the third 45 minutes and 2,859. Peak memory was 26.0 GB at
8 threads. After the first pass the violations were, by type and layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    353      0    198      0     93      0     12      0
   EOL                  0    872      0    341      0    160      0     10      0     27      0      2
   Metal Spacing       39    470      0   1576      0    517      0    439      0     48      0      9
   Recheck             29   3294      0   2552      0    661      0    132      0     19      0      0
   Short                0   1845     79    887     27    217     36    183      5     42      1      1
   eolKeepOut           0   5208      0   1055      0    725      0    332      0    135      0      6

Of the 481 mm of wire, 58% lies on M2 and M3 and 10% on M6 and M7.

4 Not yet run
=============

At this record's commit the run was in its fourth detailed-routing pass. The
ECO, fill, GDS, the `signoff` run and the project's own checks on this layout
had not run.

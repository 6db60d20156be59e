=============================================
signoff-02: second full build to sign-off
=============================================

1 Run
=====

A fresh clone of commit a947513 (the frozen RTL of commit 84a863e, thread
count 14) was built by ``make signoff RECORD=--record`` into an empty build
folder. Its global routing, with half of every layer's tracks kept back,
still had overflow after 45 of 100 extra iterations, so it was stopped; the
same clock-tree database was routed globally in a separate folder with the
setting of commit 999fa18 (half of the M2 and M3 tracks, a quarter above),
and that result, identical in script, input and thread count to what the
flow gives, was placed in the build folder, whose make then went on from
detailed routing. The clone was brought forward to commit 999fa18 before
detailed routing; it changes only the global-route, ECO and finish inputs.

Unless a section says otherwise, figures come from the flow's own reports,
with parasitics estimated from placement or global routes, and rest on the
SRAMs' abstract, typical-only views, so they are estimates.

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
     - Note
   * - placement (ideal clocks)
     - 53,961
     - -30.3
     - -123.1
     - not judged
     - 56.2% utilization, 21 endpoints failing
   * - clock trees, after repair
     - 65,791
     - +9.5
     - 0
     - +4.6
     - 61.0% utilization, SLVT 118 cells
   * - global route, before repair
     - 65,791
     - -16.5
     - -53.2
     - -3.5
     - overflow 0; tx_clk hold -1.4 at FF
   * - global route, after repair
     - 67,461
     - -3.0
     - -3.0
     - +9.1
     - 61.5% utilization, SLVT 128 cells; tx_clk +330.5 / +10.0, hclk +823.5 / +10.0

Stage times at 14 threads: synthesis 2.6 min, power grid 1.9, scan 0.9,
placement 10.1, clock trees 2.4, clock-tree repair 7.5, global route with
repair about 16.

Global route used 25.1% of the derated resources, 39.1% on M2 and 48.5% on
M3, with no overflow, and 598 mm of wire. The one setup miss left after
repair is the rdrsp port register below.

.. code-block:: text

   slow  max  clk_core  -3.0  rdrsp_data[504]  datapath.response_fill.response_data[504]$_DFF_P_/D

.. image:: signoff-02-grt.png
   :width: 400

The project's own clock-tree and pin-window scripts on the global-route
database (parasitics estimated from placement) gave:

.. code-block:: text

   Domain      Pins   Min (ps)  Mean (ps)   Max (ps)  Skew (ps)  Result     (SS)
   clk_core   13407      320.6      370.1      405.1       84.5  FAIL
   tx_clk       986      210.4      221.4      263.5       53.1  PASS
   hclk          98       84.6       87.4       91.9        7.3  PASS
   clk_core   13407      200.7      231.5      254.1       53.5  PASS       (FF)

   Lane Pins   Min (ps)   Max (ps)     Spread  Result                     (SS)
   0      65       -9.2       +9.2       18.4  PASS
   1      65      -10.6       +8.1       18.7  PASS
   2      65      -10.7       +7.2       17.9  PASS
   3      65      -12.4       +5.7       18.1  PASS

The lane pins built in the clock-tree stage hold each lane within -12.4 to
+9.2 ps at SS. clk_core's latest pins are the cursor registers of entry 22
(405.1 ps), its earliest the staging write-data registers (320.6 ps).

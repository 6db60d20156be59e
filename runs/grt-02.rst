=======================================================
grt-02: clean rebuild through global and detailed route
=======================================================

1 Run
=====

A fresh clone of commit 539238d, with the ECO and finish scripts of commit
f16462e, was built by ``make signoff`` with NUM_CORES = 8 into an empty build
folder. Its RTL is that of commit 42e7806, without the timeline fix of commit
84a863e, which came from the testbench while this run was in progress. The
run had reached the first iterations of detailed routing when this record was
written, so no extraction, GDS or sign-off verdict stands behind it. Every
figure below is from the flow's own reports or the project's own scripts, with
parasitics estimated from placement or global routes and SRAM paths timed from
their typical-only views, so all of them are estimates.

.. image:: grt-02.png
   :width: 400

2 Results
=========

Slack by stage is given below in ps (setup at SS, hold at FF, clk_core).

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Overflow
   * - placement (ideal clocks)
     - 53,962
     - +12.4
     - 0
     - not judged
     - not judged
     - 0 (trial)
   * - clock trees, before repair
     - 56,565
     - -87.5
     - -4,746
     - -47.3
     - -76,771
     - not run
   * - clock trees, after repair
     - 65,633
     - +2.9
     - 0
     - +6.0
     - 0
     - not run
   * - global route, before repair
     - 65,633
     - -42.4
     - -1,030
     - -25.8
     - -674.1
     - 0
   * - global route, after repair
     - 67,490
     - +2.6
     - 0
     - +4.2
     - 0
     - 0

tx_clk and hclk meet setup and hold at both corners after global route
(tx_clk +206.9 ps setup at SS, +10.1 ps hold at FF). Cell area is
10,544.9 um2 after global route, utilization 61.0%, SLVT 158 cells (0.2%).
Global routing used 22.0% of the resources with no overflow. The first pass
of detailed routing left 22,852 violations, mostly end-of-line keep-out and
spacing on M2 and M3, and the second 3,999. The third pass was running when this record was
written.

3 Clock trees and lane pins
===========================

The project's scripts were run on the global-route database, one corner a
session. Insertion and skew per domain are listed below in ps.

=========  =========  =========  ======  =========  =========  ======
Domain     SS mean    SS max     SS      FF mean    FF max     FF
                                 skew                          skew
=========  =========  =========  ======  =========  =========  ======
clk_core   363.3      394.8      65.2    226.5      250.8      47.1
tx_clk     222.0      257.5      61.1    137.0      166.6      45.8
hclk       87.3       91.4       7.5     53.9       57.7       6.8
=========  =========  =========  ======  =========  =========  ======

clk_core misses the 350 ps insertion limit at SS. Its tree is set by the
clock gates, each above a subtree of its own, to which CTS balances the free
registers.

With each lane tap driving its 66 flops directly and the taps delayed to the
mean of the other tx_clk registers (three BUFx12f each), the lane offsets at
SS were -29.4 to +18.7 ps (spread 32.9 to 39.6 ps a lane) and at FF -12.7 to
+6.9 ps, against ±30 ps before the 8 ps of uncertainty that sign-off takes
from each side. Lane-to-lane tx_fclk skew was 13.4 ps at SS. The worst path
shows a synthesis buffer (BUFx2) between each launch flop and its port
buffer, and the falling tx_fclk edge about 10 ps after the rising one:

.. code-block:: text

   tx_lane_tap0/Y (BUFx24)                     1373.51
   g_lane[0].launch.g_data[31].data_flop/QN    1436.87
   _82226_/Y (BUFx2)                           1457.34
   output4565/Y (BUFx4)                        1486.97

4 Not run
=========

Detailed routing had not finished, and the ECO, fill, extraction, GDS and
the whole sign-off had not run, when the session's time ran out. The scan
shift, four-state and slot_sync latency simulations of this layout were not
run.

===================================================
cts-01: first clock trees, global route and routing
===================================================

1 Run
=====

The RTL of commit 42e7806 (40 destinations, own launch flops, read-request
skid register) was placed with the flow of that commit and taken through the
clock trees, repair at SS and FF and global routing with the scripts of commit
f346f50, at NUM_CORES = 8. Detailed routing was then started and stopped. The
figures are from the flow's own reports, with parasitics estimated from the
placement or the global routes, and every path that crosses an SRAM rests on
its typical-only view, so all of them are estimates.

.. image:: cts-01.png
   :width: 400

The picture shows the clock-tree database, with clock buffers in green, the
lane taps among them at the east edge.

2 Results
=========

Slack by stage is given below in ps (SS setup, FF hold, clk_core).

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
     - 54,078
     - -1.6
     - -2.7
     - not judged
     - not judged
     - 0 (trial)
   * - clock trees, before repair
     - 63,269
     - -105.6
     - -7,479
     - -48.6
     - -83,977
     - not run
   * - clock trees, after repair
     - 67,882
     - +3.5
     - 0
     - -8.7
     - -87.7
     - not run
   * - global route, before repair
     - 67,882
     - -36.7
     - -625.4
     - -29.2
     - -474.9
     - 0
   * - global route, after repair
     - 67,883
     - -12.4
     - -76.8
     - -20.4
     - -64.4
     - 0

tx_clk and hclk met setup and hold at every stage (tx_clk +231.6 ps setup at
SS after global route, +10.2 ps hold at FF).

3 Findings
==========

Before repair the worst paths were the enables of the clock gates:

.. code-block:: text

   slow max clk_core -105.6  scheduler.cursor_unit.issue_index[7]  ->  g_entry[8].cursor.write_gate.gate/ENA

Each gate stands above its own subtree, so its clock pin was reached at 189 to
294 ps against 359 to 408 ps at the registers, and CTS added three BUFx24
delay stages to the register branch to balance the gated one. Setup repair
closed these paths by sizing, mostly to SLVT (74 cells).

Hold repair after the tree inserted 1,640 buffers (+6.1% area). After global
routing the remaining misses were all response-port bits, setup at SS and hold
at FF on the same kind of path:

.. code-block:: text

   slow max clk_core  -12.4  rdrsp_data[155] -> datapath.response_fill.response_data[155]/D
   fast min clk_core  -20.4  rdrsp_data[394] -> datapath.response_fill.response_data[394]/D

The response flops are clocked 36 ps before the mean arrival at SS but 55 ps
after it at FF, where the wire part of their clock path weighs more, so the
65% input delay and the 0 ps minimum leave them no common window once HB4
delay cells (about 90 ps each at SS) had been added for FF hold.

The project's clock and pin-window scripts, run on the clock-tree database
with placement parasitics, gave clk_core insertion 413.2 ps and skew 88.1 ps at
SS (limits 350 and 80), and a lane pin spread of 29 to 42 ps at SS, with
lane 0 at -36.4 ps against the ±30 ps window. A CTS subtree under each lane tap
caused most of that spread. The taps now drive their 66 flops directly.

Detailed routing stopped at 20% with DRT-0255 on eight pins of the descriptor
SRAM: the SRAM pins lie 12 nm above a 48 nm multiple, and that macro's origin
stood 36 nm off the M4 track grid. Every macro origin now lies on a 2.16 um
grid, which keeps its pins on the tracks and its edges on the rows.

4 Not run
=========

No detailed route, extraction, GDS or sign-off was reached in this run.

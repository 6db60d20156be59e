===================================================
cts-03: lane pin structure and clock-gate grouping
===================================================

1 Run
=====

The clock-tree stage was run alone, without its repair, on the placement of
the frozen RTL (commit 016fa74, NUM_CORES = 8; its layout listing is
identical to that of the full run signoff-01). Each variant
below changed only flow/cts.tcl. The project's clock-tree and pin-window
scripts then timed the tree database one corner a session, on placement
estimates with clock wires at M5 RC. All figures are estimates, and none has
detailed routes behind it.

2 Lane pins
===========

Offsets are data or valid arrival at the pin less the tx_fclk arrival of the
same tx_clk edge, rise and fall against both edges, in ps at SS. Sign-off
takes 8 ps of uncertainty from each side of the ±30 ps window, which leaves
±22 ps.

The table below lists each variant in the order tried.

=============================================  ===============  ===============  ===============  ===============
Variant                                        Lane 0           Lane 1           Lane 2           Lane 3
=============================================  ===============  ===============  ===============  ===============
flow of 016fa74                                -30.4 .. +7.0    -20.0 .. +8.1    -17.5 .. +17.3   -17.2 .. +28.7
synthesis buffer taken out                     -35.0 .. +7.8    -14.8 .. +9.9    -15.6 .. +20.0   -14.9 .. +34.5
and each flop beside its port buffer           -28.7 .. +12.5   -14.9 .. +8.7    -15.2 .. +16.8   -16.3 .. +27.5
and BUFx6f port buffers, feedback gate moved   -11.1 .. +19.6   -11.5 .. +7.5    -12.7 .. +13.6   -10.5 .. +25.5
and every other load behind one buffer         -10.3 .. +7.6    -11.0 .. +7.5    -12.0 .. +6.6    -11.2 .. +7.0
=============================================  ===============  ===============  ===============  ===============

A breakdown per pin showed the causes. The toggle flop of lane 0 stood 16 um
from its port buffer, so tx_fclk0 arrived 22 ps after most of its data.
Placement had also left buffers of its own on some launch flops' outputs,
towards the next scan flop up to 16 um away, which slowed those flops by
15 ps. With every flop beside its pin's buffer and one short net on every
flop, the spread left is the tap's clock spread (about 4 ps) and the
difference between rising and falling edges at the pin (about 6 ps).

At FF the last variant gives -2.8 to +3.1 ps, and the lane-to-lane tx_fclk
skew is 4.6 ps at SS (28.7 ps before).

.. code-block:: text

   Lane Pins   Min (ps)   Max (ps)     Spread  Result
   0      65      -10.3       +7.6       17.9  PASS
   1      65      -11.0       +7.5       18.5  PASS
   2      65      -12.0       +6.6       18.7  PASS
   3      65      -11.2       +7.0       18.2  PASS

3 clk_core tree
===============

CTS takes the clock gates as macro sinks. By default it grouped them four at
a time over up to 168 um. The table below gives clk_core at SS over every
register and macro clock pin, in ps.

================================================  =======  =======  =====
Variant                                           Mean     Max      Skew
================================================  =======  =======  =====
flow of 016fa74                                   374.7    420.8    91.5
gates grouped up to ten within 50 um              351.9    386.9    69.2
and sinks grouped up to 12 within 30 um           350.6    394.8    72.4
and sinks grouped up to 30                        351.5    386.6    68.6
and BUFx24, BUFx16f in the buffer list            356.9    390.8    62.7
and sinks grouped up to 30 within 80 um           354.1    390.8    59.3
================================================  =======  =======  =====

The second row went into the flow at commit 852fc0c and was taken out again
at commit ebe2fdc, so that the committed flow rebuilds signoff-01, whose tree
was already built. It stands for the next build. At FF it gives 220.4 ps mean,
256.0 ps max and 58.3 ps skew. tx_clk is 256.4 ps max with 41.5 ps skew at SS,
and hclk 85.7 ps with 6.1 ps.

The latest clk_core register path runs from the north pin through a wire
buffer that CTS adds towards the root (48 ps to its output), the root buffer
with its long wire (51 ps), two levels to the clock gates, the gate (29 ps)
and three levels of the gate's own subtree, whose last net reaches a far
cursor flop with 91 ps of slew. None of the grouping settings tried shortens
that path, so clk_core stays above the 350 ps insertion limit by about 37 ps.

The clock-pin slews were read at the typical corner (TT libraries, the same
estimates) on the global-route database of signoff-01. 289 clk_core register
clock pins are above 60 ps, the most 103.4 ps at a cursor flop whose leaf
net runs 90 um from its BUFx24 driver, and five staging-SRAM read clock pins
(25 fF each, hung on a register leaf net 31 to 34 um away) reach 70.4 ps.
The leaf nets of the cursors' gated subtrees span their entry's flops, which
placement spreads over up to 100 um. A run of repair_clock_nets with 40 um
wires after the tree buffered only the root net and raised clk_core's
insertion to 536.9 ps, so it was dropped. Neither -distance_between_buffers
40 nor -branching_point_buffers_distance 30 changed those leaf nets.

Two edits after the tree were tried on the 77 register leaf nets that span
more than 40 um from their driver. The table below gives the results on the
tree with the gates grouped within 50 um (TT slew, SS insertion and skew, ps).

=================================================  ==========  =======  =====
Edit                                               Worst slew  Max      Skew
=================================================  ==========  =======  =====
none                                               103.4       386.9    69.2
far sinks (over 20 um) behind a BUFx12f per group  57.1        402.8    85.2
leaf driver moved to the centre of its sinks       57.1        394.9    77.2
=================================================  ==========  =======  =====

Moving each such leaf driver to the centre of its sinks clears the clock-pin
slews of clk_core for 8 ps more insertion. Made inside the clock-tree stage
it gave 399.7 ps and 82.1 ps of skew (before the SRAM clock pins are hung) or
445.7 and 128.0 ps (after), so it is not in the flow. On the tree of signoff-01 (gates in groups of four) the
same move gives 431.1 ps and 101.8 ps of skew at SS, against 420.8 and 91.5,
so it was not made there by ECO.

4 Outcome
=========

The lane changes of the last row of section 2 were first made in the clock
tree stage (commit 852fc0c). A second full build with them was started and
then stopped at its first detailed-routing pass, because two detailed routes
side by side needed more than the machine's 48 GB. The same changes were then
written as part of the ECO stage on the routed database (commit ebe2fdc),
which signoff-01 runs. On that run's global-route database the ECO, without
its timing repair, gave lane offsets of -11.4 to +8.1 ps at SS and -2.8 to
+3.2 ps at FF, on placement estimates.

No variant here was routed or repaired.

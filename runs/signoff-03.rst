==================================================
signoff-03: closure build after signoff-02
==================================================

1 Run
=====

This record covers the changes made after signoff-02 and the full build
that followed them. Every stage ran from the committed scripts with the
pinned thread count of 14. The tree and pin-window figures in sections 3 and
4 were read on experiment copies of the clock-tree database (placement of
the same commit, parasitics estimated from placement, clock wires at M5 RC),
so they are estimates. Figures that rest on the SRAMs' abstract,
typical-only views are estimates throughout.

2 Register names and the rtl check
==================================

signoff-02's rtl check left 5,257 of 14,288 registers unproved (119 differ,
53 undecided, 5,138 unmatched) and 34 macro inputs. Its points list showed
the cause. 256 registers of the RTL and 204 of the netlist had no partner,
and every register whose next state reads one of them could not be matched.
Synthesis had widened small arrays into 24-bit words (``rings.count[0][22]``
for the RTL's ``rings.count[7][1]``), re-encoded state machines
(``ahb_slave.state[4]``, ``cursor_unit.state[6]``) and merged the two
synchronizers of hresetn in hclk into one.

The table below gives the check's result on the synthesis netlist of each
attempt (``signoff run --only rtl`` with ``-D database=`` on the synthesis
database, about 9 minutes each).

=================================================  ========  ==========  ==========  ==========
Synthesis                                          Differ    Undecided   Unmatched   Macros
=================================================  ========  ==========  ==========  ==========
signoff-02 (final netlist)                         119       53          5,138       34 differ
-nofsm, no implicit memories in the reader         3         53          1           pass
-nofsm, arrays mapped to words before synthesis    0         33 [1]_     0           pass
=================================================  ========  ==========  ==========  ==========

.. [1] The 33 points rest on 20,000 random cycles (the segment CRC), which the
   check accepts with a note.

Without implicit memories the reader flattens each unpacked array into one
vector whose element 0 sits at the top, so ``queue_sent[0]`` of the netlist
was the RTL's ``queue_sent[1]``. Mapping the arrays to word registers ahead
of synthesis (flow/synth_names.tcl) gives the RTL's names, and the
synchronizer flops are kept from merging there.

3 Clock trees
=============

3.1 clk_core as built in signoff-02
-----------------------------------

The paths below are from the final layout of signoff-02 with its SPEF at SS.
The earliest sink (a staging write-data register, 293.2 ps) and the latest (a
cursor register of entry 22, 384.4 ps) share the first level. Times are the
arrival at each cell's output, in ps.

==============================================  ==================  =============  ============
Cell                                            Kind, place (um)    Earliest path  Latest path
==============================================  ==================  =============  ============
port clk_core                                   top edge (75.9)     0              0
clkbuf_0_clk_core                               BUFx24 (92, 96)     101.5          101.5
level 1                                         BUFx24              134.8          135.8
level 2 (leaf of the root tree)                 BUFx12f             159.3          188.7
clock gate (ICGx1)                              stage / entry 22    192.2          239.7
gated tree, root                                BUFx24              226.5          281.5
gated tree, level 1                             BUFx24 / BUFx8      263.6          326.9
gated tree, leaf                                BUFx12f / BUFx24    293.0          377.7
==============================================  ==================  =============  ============

The 13,403 sinks sat seven to nine cells below the pin. Three causes set the
depth. The port's driving cell reached the root buffer, 134 um away in the
middle of the block, over an unbuffered wire (101.5 ps). Placement had spread
the registers behind each of the 144 clock gates, so that 127 gates' sinks
spanned more than 60 um (a cursor entry's 98 registers over 38 x 150 um,
about 50 um from their gate), and the builder hung a three-level tree below
each gate. The gates were ICGx1, which took 33 to 51 ps into those trees.

3.2 Redesign
------------

The tree stage (flow/cts.tcl) now does the following:

* A BUFx24 sits at the clk_core pin and drives the trunk.
* Every clock gate is cloned, one clone for each group of up to 16 registers
  within 25 um, placed among them and sized as a leaf (SLVT ICGx8DC). A gate
  that clocks other gates (a frame store's) is not cloned, and its gates are
  ICGx4. The 144 gates became 727.
* The builder builds only the root trees, so a gate's net is its own leaf.
  Its buffers are SLVT BUFx24, BUFx16f and BUFx12f, with register clusters of
  16 within 30 um.
* Each SRAM clock pin has a leaf buffer of its own at the pin.
* Registers that capture the rdreq and rdrsp inputs and are clocked more than
  5 ps before the mean arrival move one level down (section 5).

The table below gives clk_core at the tree stage at SS, in ps.

====================================================  =======  =======  =======  =======
Tree                                                  Min      Mean     Max      Skew
====================================================  =======  =======  =======  =======
signoff-02's stage on the old placement               --       --       386.9    69.2
clones of 24 / 40 um, builder below gates (old pl.)   263.4    292.1    321.3    57.9
the same on the new placement                         265.7    319.0    368.5    102.9
gates as leaves, builder on the roots (new pl.)       237.2    273.5    305.2    68.1
====================================================  =======  =======  =======  =======

With the builder below the gates the result depended on the placement,
because its latency balancing added up to three delay buffers (95 ps) ahead
of some gates. With the gates as leaves, a gated register is one gate below
the root tree, like a free register one leaf buffer below it. At FF the last
tree gives 165.0 to 217.7 ps (skew 52.7 ps); tx_clk is 129.7 to 179.5 ps at
SS and hclk 69.5 to 71.9 ps. Clock-pin slew at TT is at most 38.6 ps on
clk_core (77.0 ps before the gates became leaves) and 63.7 ps on a staging
SRAM's read clock with its buffer beside the leaf buffer, which moved the
buffer to the pin.

4 Lane pins
===========

signoff-02 failed output_setup by 6.3 ps and output_hold by 7.2 ps at SS.
The project's pin-window script read the window as passing, because it
took late data against the late clock; it now takes late data against the
early tx_fclk edge and early against late, with reconvergence pessimism
removed, and agrees with sign-off's slack within 0.001 ps on all 260 lane
pins of signoff-02.

Two changes followed. The launch pair was chosen from the Liberty tables so
that rise and fall match at the 5 fF pin load at both corners: an SLVT SDFHx4
into an SLVT BUFx6f (0.0 ps apart at SS, 1.5 ps at FF, 64 ps in all at SS)
in place of an LVT SDFHx2 into an LVT BUFx6f (5.9 ps apart at SS, 94 ps).
Each lane tap drives six leaf buffers of eleven flops in place of one
66-sink net, and the toggle flop's feedback gate is fed after its port
buffer, so that it carries the data flops' load.

The table below gives the window at the tree stage, sign-off's reading at SS,
in ps, lane 0 (the other lanes are within 1 ps).

===================================================  ========  ========  ========  ========
Lane structure                                       Min       Max       Spread    Margin
===================================================  ========  ========  ========  ========
leaf buffers, LVT SDFHx1 into LVT BUFx6f [2]_        -24.9     +18.0     42.9      -2.9
and SLVT SDFHx4 into SLVT BUFx6f, feedback moved     -12.9     +11.7     24.6      +9.1
===================================================  ========  ========  ========  ========

.. [2] On signoff-02's placement; the second row is on this build's.

Margin is 30 ps less the 8 ps uncertainty less the worse offset. At FF the
last structure gives a margin of +13.1 ps, and the lane-to-lane tx_fclk skew
is 37.7 ps at SS.

5 Input port registers
======================

At global route of the new tree, 108 endpoints captured from rdreq_ready
missed setup by up to 15.3 ps at SS, and repair, which only resized, left
-11.8 ps. The capture registers sat on a branch 27 ps before the mean
clk_core arrival from which the port budget counts, and the 5% derate
doubled that against the budget:

.. code-block:: text

   278.67  278.67   clock network delay (propagated)       mean arrival, late
   577.78  856.45 v input external delay                   65% of the period
   ...
   226.14 1115.03   clock network delay (propagated)       capture register, early
   -15.29   slack (VIOLATED)

The tree stage now moves every register in the combinational fanout of the
rdreq and rdrsp inputs that is clocked more than 5 ps before the mean one
level down, behind a buffer of its own (350 registers, 39 buffers). At global
route this left -6.3 ps on 11 endpoints; on the routed and extracted layout
setup passed (section 8).

6 Global and detailed routing
=============================

The build ran ``make signoff RECORD=--record`` in the project's build folder
from commit 3655490. Its stage times at 14 threads were: clock trees 2.2 min,
clock-tree repair 5.5 min (3,998 hold buffers, mostly on scan paths between
gated and free registers), global route with repair 40 min, of which about
25 min went to hold repair at a 10 ps margin on 2,564 endpoints (5 buffers
inserted) after the tree stage had repaired to 6 ps. Global routing had no
overflow and 575 mm of wire; after repair clk_core read -6.3 ps at SS and
+9.2 ps of hold at FF, with 65,412 instances at 60.8% utilization and 2.9%
SLVT.

Detailed routing took 60 minutes (peak 27.6 GB). Its passes ended with
16,174, 2,035, 1,408, 67, 12, 11, 11 and 0 violations, and no antenna
violation.

7 ECO
=====

The ECO repaired on the kit's extraction in 5 minutes: before repair it
read clk_core setup and hold within its margins but for 14 cells, which it
resized or buffered (worst setup +9.7 ps, hold +4.4 ps by its own estimate),
leaving 28 nets to route again. Its incremental detailed routing then ran
as below, with every other wire kept.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       Completing 30% with 754885 violations.
       Completing 60% with 1210183 violations.
       Completing 80% with 1660371 violations.
       elapsed time = 00:11:43, memory = 30526.97 (MB).

The counts jump by hundreds of thousands in one worker batch, which points
at the router's view of the kept wires rather than at the 28 changed nets;
the cause was not found. Its fallback, routing the whole block again, would
have taken about two hours, so the ECO was stopped, the routed database was
taken as the ECO's result by hand, and fill, the final database, the GDS
(flow/finish.tcl and the kit's stream-out, as the Makefile runs them),
``signoff run signoff/txseg.toml -j 14 --record`` and ``make own`` were run
by hand in that order. The result is therefore not a hands-free build.

A ``make check`` run during detailed routing, after the floorplan fix
(section 9), rebuilt the floorplan, power grid, scan and placement stages
in the build folder. The later stages kept their databases from this build;
the scan-chain list that the scan-shift check reads was restored from this
build's scan stage (a copy taken after the tree stage).

8 Final layout and sign-off
===========================

.. image:: signoff-03.png
   :width: 400

The flow's final report on the extracted layout (no ECO) read clk_core
+9.7 ps setup at SS and -4.0 ps hold at FF on one endpoint. Sign-off ran in
33 minutes and ended in SIGNOFF FAIL with 23 checks passed (lock, placement,
size, structure, grid, design, parasitics, corners, lvs, equiv, coverage,
bench, macros, routing, drc, gatesim, exceptions, constrained, sdc, mutants,
rtl, power and ir); crossings, slack, clocks, electrical and goals failed.

.. code-block:: text

   FAIL  crossings  unlisted/func: hresetn (asynchronous) to hclk_reset_sync.sync.stage[0] (hclk)
   FAIL  electrical slew/func/SS: 66 pins over; worst scheduler.cursor_unit.g_entry[5].cursor.address[49]$_DFF_P_/SE 0.4083 ns
   FAIL  slack      hold/func/FF: -0.003959 ns, scheduler.registers.csr_rsp_rdata[18]$_DFFE_PP_/QN to
                    scheduler.cursor_unit.g_entry[27].cursor.index[3]$_DFF_P_/SI; 1 of 30713 endpoints
   FAIL  clocks     pending/slew/*/TT: nothing fails under the pending row (the row came from signoff-02)
   FAIL  goals      die_area_um2: 33165 (at most 33114)

The crossing is the hclk reset synchronizer, which synthesis had merged into
the release synchronizer before; with its entry added to the sign-off
configuration, ``--only crossings`` passes on the same layout. The slew and
hold misses are what the ECO repairs. The die area is section 9.

The table below compares the sign-off figures with signoff-02's.

============================================  ==================  ==================
Figure                                        signoff-02          signoff-03
============================================  ==================  ==================
clk_core setup at SS                          -0.03 ps            +9.3 ps
hold at FF                                    +3.2 ps             -4.0 ps (1 endpoint)
lane output_setup / output_hold at SS         -6.3 / -7.2 ps      pass / pass
clock-pin slew at TT (limit 60 ps)            63.2 ps             44.7 ps
rtl check                                     5,257 registers     pass
gatesim                                       2 of 22 (bench)     pass
slew over 320 ps at SS                        1 pin               66 pins (no ECO)
power at TT (estimate)                        74.0 mW             81.4 mW
static IR drop per rail (estimate)            1.01%               1.25%
wire                                          484 mm              461 mm
cell area                                     10,584.9 um2        10,383.4 um2
============================================  ==================  ==================

Power rose by 7.4 mW, 12.8 mW of it now in the clock network, with the 583
gate clones and SLVT clock cells; the IR drop rose with it and stays within
the specification's 3% but above the plan's 1.0% share for the block.

The project's own checks on the final layout (SPEF of the finish stage):

.. code-block:: text

   Domain      Pins   Min (ps)  Mean (ps)   Max (ps)  Skew (ps)  Result     (SS)
   clk_core   13387      212.4      252.6      283.3       70.9  PASS
   tx_clk       986      124.8      145.2      173.4       48.6  PASS
   hclk          98       65.7       67.2       68.7        3.1  PASS
   clk_core   13387      147.7      175.0      205.0       57.3  PASS       (FF)

   Lane Pins      Min      Max   Spread Uncertainty   Margin Outside  Result   (SS)
   0      65    -12.9    +12.7     25.6         8.0     +9.1       0  PASS
   1      65    -13.4    +12.0     25.4         8.0     +8.6       0  PASS
   2      65    -13.9    +11.5     25.5         8.0     +8.1       0  PASS
   3      65    -13.0    +12.5     25.5         8.0     +9.0       0  PASS
   lane-to-lane tx_fclk skew 44.7 ps at SS, 40.0 ps at FF (range 120 ps)

   SCAN SHIFT PASS, 8 chains, 2294 shift cycles at 5.0 ns
   CELL AREA PASSED

9 Outline
=========

The floorplan sized the core from each synthesis' cell area at 52%. The
renamed netlist holds 7,653.3 um2 of cells, 14 um2 more than at freeze, so
this build's die came out 144.342 x 229.770 um (33,165.5 um2), over the
die_area_um2 goal. The floorplan now takes the frozen core (142.128 x
227.340 um) as a fixed figure, and the floorplan check judges the outline:
it fails on this build's placement (core 142.182 x 227.610 um) and passes on
the fixed floorplan (52.06% at the start). No full build has run with it.

10 Next
=======

* Make the ECO's routing work on the real database: find why the kept wires
  count as violations in the first pass (the router's state after
  ``global_route -end_incremental`` in a new session is the first suspect),
  or route the changed nets some other way. Until then the slew and hold
  repair after routing has no way to land.
* Repair hold at global route to the tree stage's margin, which would save
  about 25 minutes.
* A hands-free build from a clean checkout with the fixed floorplan.

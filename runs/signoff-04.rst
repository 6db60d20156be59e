=====================================================
signoff-04: clean build at the frozen outline
=====================================================

1 Run
=====

The build ran in a fresh clone of commit 5215132, with build/ empty, by
``make signoff NUM_CORES=14``, on the frozen RTL of commit 84a863e and the
frozen outline (die 144.288 x 229.500 um). Every stage from synthesis to
the ECO ran from the committed scripts with no hand step. Its sign-off run,
called 04a below, failed on one setup path that the ECO had left.

The clone was then brought to commit bed324b, which adds the eco_vt stage,
and ``make -o build/txseg/eco/8_eco.odb build/txseg/final/8_final.gds``
ran that stage, fill and GDS on the same ECO database (-o keeps make from
running the ECO again for its changed script). Sign-off (run 04b,
``--record``) and ``make own`` then ran side by side on that final layout.
Figures that rest on the SRAMs' abstract, typical-only views are estimates.

2 Changes since signoff-03
==========================

The table below lists the flow changes that this build carries.

==================================  ================================================
Change                              Reason
==================================  ================================================
Slew repaired to 80% of the limit   signoff-03's scan-enable nets reached 408 ps at
at placement, tree stage and        SS after routing, where the global-route
global route                        estimates showed no miss
Global-route hold margin 6 ps       at 10 ps the stage spent 25 minutes and added 5
                                    buffers
ECO parasitics from a session of    the first routing pass of signoff-03's ECO met
its own                             754,885 violations at 30% after extracting in
                                    the same session (eco-01: 54)
Fixed core of the frozen outline    signoff-03's die was 33,165.5 um2
eco_vt stage (04b only)             the setup path of 04a, section 4
==================================  ================================================

3 Stages
========

The stage times and the estimates of each stage's own reports are listed
below (clk_core, slack in ps, SS for setup and FF for hold).

==============  ==========  ===========  ==========  ====================================
Stage           Minutes     Setup (SS)   Hold (FF)   Notes
==============  ==========  ===========  ==========  ====================================
synthesis       2.3                                  50,365 cells
floorplan, grid 3.4
and scan
placement       13.9        -18.0                    ideal clocks
clock trees     11.5        -27.4        -0.6        4 hold buffers
global route    28.7        +5.5         +6.0        overflow 0, 444 hold buffers
detailed route  60.4        +7.8         -0.9        0 violations after 8 passes
ECO             91.9        -17.4        +2.0        1 slew and 59 hold buffers, whole
                                                     block routed again
eco_vt          2.7         +9.6         +2.0        2 cells to their SLVT twins
fill and GDS    3.8
==============  ==========  ===========  ==========  ====================================

After detailed routing the block had no slew miss, where signoff-03 had
66 pins over 320 ps.

4 ECO
=====

The ECO read its parasitics from its own extraction session and repaired
one slew net and 61 hold endpoints (59 buffers, worst hold -0.86 ps before
repair). Its incremental routing ran two passes (168 and 31 violations) and
stopped in the third with DRT-0206 on the hclk root net:

::

   Error: hclk 1 pin not visited #guides = 18
   Error: checkConnectivity break, net hclk
   [ERROR DRT-0206] checkConnectivity error.

The script then routed every signal wire again (83 minutes for the whole
ECO routing), which ended with 10 'Recheck' markers on the tx_clk input net
at the east edge and left the layout otherwise clean for the router.
Sign-off's routing and LVS checks pass on it.

The whole-block routing moved one input path. The hold buffer that the ECO
put on rdreq_ready into scheduler.issue_unit.build_seg_valid was an
HB4xp67, chosen before its net was routed, and once routed it gave that
path -17.4 ps of setup at SS and +71.1 ps of hold at FF. Sign-off read
-17.1 ps. The new eco_vt stage gives the cells of such paths their SLVT
twins, which have the same layout but for the implant, so that nothing is
routed again:

::

   eco_vt: before: worst setup slack -17.4 ps, worst hold slack 2.0 ps
   eco_vt: hold12112 takes HB4xp67_ASAP7_75t_SL
   eco_vt: _81460_ takes AND3x1_ASAP7_75t_SL

The swaps are made in a session of their own, because a swap in a session
with the global router's database callback either crashed (no incremental
global route open) or took the wires off the swapped cells' nets. Since this build the ECO also takes the wires off the nets of every
cell beside a changed one before routing, clock nets too, which has not run
yet.

5 Sign-off
==========

The table below compares the two sign-off runs with signoff-03.

============================  =====================  =====================  =====================
Item                          signoff-03             04a (after the ECO)    04b (after eco_vt)
============================  =====================  =====================  =====================
Verdict                       FAIL, 23 passed        FAIL, 23 passed        OPEN, 26 passed
clk_core setup, SS            +9.3 ps                -17.1 ps               +9.8 ps
Hold, FF                      -3.96 ps               +1.99 ps               +1.99 ps
Slew over 320 ps              66 pins (408.3 ps)     none                   none
Die area                      33,165.5 um2           33,114.1 um2           33,114.1 um2
DRC (sampled windows)         0                      1 (V1.S.2)             1 (V1.S.2)
Static IR drop                1.25%                  1.10% (7.68 mV)        1.10% (7.68 mV)
Power, typical                81.4 mW                81.3 mW                81.3 mW
Placed cells                  60,762                 58,822                 58,822
Wire length                   461 mm                 459 mm                 459 mm
============================  =====================  =====================  =====================

The other failures of 04a were pending rows under which nothing failed any
more (slew, hold, die area) and the record check, whose setup figure moved
by more than 2% of the period.

The DRC marker is a V1.S.2 spacing (corner to corner between two V1 cuts
with 5 nm M2 end caps, 23 nm) at (82.79, 20.69) um, in the 69 of 345
windows that the deck ran. The only V1 cut of the routing there is that of
the clock leaf net clknet_leaf_66_clk_core_port at (82.773, 20.709) um, read
from the final DEF. The detailed router does not check this rule. It
stands in signoff/pending. A local reroute of the nets there needs another
detailed-routing run of about 45 minutes, which has not run.

6 Own checks
============

All own checks pass on the final layout of 04b, as listed below.

=================================  ==================================================
Check                              Result
=================================  ==================================================
Clock trees, SS                    clk_core 286.8 ps insertion, 65.5 ps skew; tx_clk
                                   172.0 and 38.7; hclk 73.4 and 5.7
Clock trees, FF                    clk_core 207.6 and 64.9; tx_clk 126.1 and 38.6;
                                   hclk 49.6 and 5.6
Lane pin window                    SS -13.7 to +12.2 ps (margin +8.3), FF -9.3 to
                                   +8.7 ps (margin +12.7); lane-to-lane skew 38.7 ps
                                   SS, 28.8 ps FF
Pin window against sign-off        within 0.001 ps on every lane pin
                                   (signoff-04-pin-window.rst)
Cells and outline                  pass
Scan shift                         8 chains, 2,294 shift cycles at 5 ns, pass
Four-state, RTL and netlist        pass
slot_sync latency                  3 tx_clk cycles on the RTL and on the netlist
                                   (zero delay, SS and FF delays), limit 4
=================================  ==================================================

``make handoff`` built every view from this layout and read each back.
Its timing read-back gives func setup +6.6 ps at SS and hold +2.0 ps at FF
on the block's own Liberty views.

7 Not done
==========

- The ECO's neighbour rule did not keep it from stopping in its third pass.
  On this build's routed database (eco.tcl of bed324b, 289 nets to route, 170 of
  them beside changed cells) the first two passes left 809 and 71
  violations, and the third stopped with DRT-1231 on
  datapath.staging_metadata.entry_store[0].crc_store[0].crc_value[11]/SI.
  A pin whose net is routed again in the first pass would stop the router
  there, so this net had kept its wire, and the pin access of a session
  with routed wires seems to find no access point for some such pins. That
  reading is not tested. The second attempt was still routing when this
  record was written.
- The V1.S.2 marker is not repaired, and the deck ran on 20% of the die.
- Release 1.0 (a release run from a clean checkout) has not run: the eco_vt
  stage came after this build's ECO, so no single clean build reached the
  final layout.

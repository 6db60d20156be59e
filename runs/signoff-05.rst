=====================================================
signoff-05: clean build with the V1 guard
=====================================================

1 Run
=====

The build ran in a fresh clone of commit eb378b1, with build/ empty, by
``make signoff NUM_CORES=14 RECORD="--release --record"``, on the frozen
RTL of commit 84a863e and the frozen outline. Every stage from synthesis to
the GDS ran from the committed scripts with no hand step, in 139.4 minutes
of stage time (06:25 to 08:45 UTC). Sign-off then stopped at once:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Sign-off refuses ``--release`` together with ``--record``. The Makefile
now has a target ``release`` that runs the release bars after a recorded
run. The project's own checks had started on that layout and were
stopped once the next step replaced it.

The flow's own reports of that final layout read -1.6 ps of setup at SS
on one input path (section 4). The eco_vt stage was widened (commit
115d418), the clone was brought to that commit, and
``make signoff NUM_CORES=14 RECORD=--record`` ran eco_vt, fill, GDS,
sign-off and the own checks again on the same ECO database; the stages
before eco_vt had unchanged inputs and did not run. A fresh clone of
115d418 was started in parallel as the next build (signoff-06).

Figures that rest on the SRAMs' abstract, typical-only views are
estimates.

2 Changes since signoff-04
==========================

The table below lists the flow changes that this build carries.

==================================  ================================================
Change                              Reason
==================================  ================================================
V1 obstructions beside the pin      signoff-04's V1.S.2 marker (section 3)
cuts of every dual-clock gate
during routing, deleted at finish
The ECO routes the whole block      three incremental attempts stopped in the
along its global routes             router's third pass after about 40 minutes
                                    each (eco-01, signoff-04)
eco_vt stage in the build's chain   signoff-04 ran it by hand after the ECO
eco_vt also swaps the capture flop  section 4 (second step only)
of a path that misses setup
==================================  ================================================

3 The V1.S.2 marker
===================

Sign-off's deck marked V1.S.2 (corner-to-corner spacing under 23 nm of
two V1 cuts that both have a 5 nm M2 end cap) once in signoff-04's sampled
windows, at (82.79, 20.69) um, and twice more in the margins of other
windows, which do not count. All three lie at a CLK pin cut of an
ICGx8DC_ASAP7_75t_SL clock-gate clone. Those cells carry V1 cuts and M2
straps inside their pins (their LEF lists V1 shapes under CLK, GCLK, ENA
and SE), and the router had put the clock net's access via on the adjacent
M2 track, 18 nm above or below the pin cut and 4 to 10 nm to its side
(18.4 to 20.6 nm corner to corner). The technology LEF gives the router 18
nm of V1 spacing and nothing for this rule, and the two cuts are on one
net.

The route stage now puts a V1 obstruction over each pin cut of every
dual-clock gate, grown by 15 nm along M2 and 1 nm across it (8,772
obstructions on 731 gates), so that the router's 18 nm keeps its cuts more
than 14.3 nm to the side of a pin cut on the adjacent track. They stay in
the database through the ECO's routing and are deleted at finish.

The V1 cuts in the DEF were read against the cells' V1 cuts by a one-off
script (not part of the project): on signoff-04's final layout it found
exactly the three pairs above under 23 nm, and on this build's detailed
route none. Pin access, detailed routing and the ECO's routing ran with no
error and ended with no violation.

4 Stages
========

The stage times and the estimates of each stage's own reports are listed
below (clk_core, slack in ps, SS for setup and FF for hold).

==============  ==========  ===========  ==========  ====================================
Stage           Minutes     Setup (SS)   Hold (FF)   Notes
==============  ==========  ===========  ==========  ====================================
synthesis       2.6
floorplan, grid 2.3
and scan
placement       9.4
clock trees     6.9         -27.4        -0.6        4 hold buffers
global route    16.4        +5.4         +6.0        overflow 0, 453 hold buffers
detailed route  49.9        +7.1         -4.7        0 violations after 8 passes
ECO             46.1        -39.3        +2.7        1 slew and 96 hold buffers, whole
                                                     block routed again in 39.2 min,
                                                     0 violations
eco_vt          2.4         -1.6         +2.7        2 cells to their SLVT twins
eco_vt, second  2.3         +5.0         +2.7        3 cells (the flop as well)
fill and GDS    3.4
==============  ==========  ===========  ==========  ====================================

Placement did not repeat signoff-04 exactly, although its inputs were
the same: the legalised wire length differed by 0.1 um (319,766.6 against
319,766.5 um), and global route then added 453 hold buffers where
signoff-04 added 444. Builds at the pinned thread count are therefore
close, not identical. The stage times were a third to a half shorter than
signoff-04's, whose build shared the machine with other runs.

The ECO repaired 109 hold endpoints (worst -4.7 ps) with 96 buffers and
read +7.1 ps of setup before routing. Once routed, the hold buffer on
rdreq_ready into scheduler.issue_unit.build_seg_valid, again an HB4xp67
next to the port buffer, drove 10.35 fF of wire at 174.7 ps of slew, and
that path read -39.3 ps. The estimate before routing had no wire on that
new net; that reading is not tested further. eco_vt gave the hold buffer
and the AND3 their SLVT twins, as in signoff-04, and the path read
-1.6 ps. The capture flop clocks 38 ps before the mean arrival that the
input delay counts from (220.3 against 258.3 ps).

eco_vt now also gives the capture flop of a path that misses setup at SS
its SLVT twin: the SDFHx1's setup time falls from 30.8 to 23.6 ps, and its
clock pin adds 0.014 fF to the leaf net. A trial in a session of its own
read +5.0 ps on that path, with the flop's own hold checks at +48.5 ps (D)
and +30.6 ps (SI) at FF and the worst hold unchanged at +2.7 ps.

5 Sign-off
==========

Sign-off of the final layout after the second eco_vt ran with
``--record``:

::

   SIGNOFF PASS txseg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The table below compares it with signoff-04's last sign-off (04b).

============================  =====================  =====================
Item                          signoff-04 (04b)       signoff-05
============================  =====================  =====================
Verdict                       OPEN, 26 passed        PASS, 27 passed
clk_core setup, SS            +9.8 ps                +4.6 ps
Hold, FF                      +1.99 ps               +2.70 ps
DRC (sampled windows)         1 (V1.S.2)             0
Router violations             0                      0
Clock-pin slew, TT            46.7 ps                46.8 ps
Static IR drop                1.10% (7.68 mV)        1.10% (7.69 mV)
Power, typical                81.3 mW                81.3 mW
Placed cells                  58,822                 58,870
Cell area                     10,188.2 um2           10,193.1 um2
Wire length                   459 mm                 459 mm
============================  =====================  =====================

The deck ran on 69 of the die's 345 windows, and the remaining 80% of the
die is not checked by this run.

6 Own checks
============

``make own`` passes every check on the final layout, as listed below.

=================================  ==================================================
Check                              Result
=================================  ==================================================
Clock trees, SS                    clk_core 292.3 ps insertion, 68.8 ps skew; tx_clk
                                   172.0 and 38.7; hclk 72.2 and 4.5
Clock trees, FF                    clk_core 211.1 and 66.9; tx_clk 126.0 and 38.4;
                                   hclk 48.4 and 4.5
Lane pin window                    SS -13.8 to +12.1 ps (margin +8.2), FF -9.3 to
                                   +8.7 ps (margin +12.7); lane-to-lane skew 38.3 ps
                                   SS, 28.4 ps FF (signoff-05-pin-window.rst)
Cells and outline                  pass, SLVT 3.16% of cells
Scan shift                         8 chains, 2,294 shift cycles at 5 ns, pass
Four-state, RTL and netlist        pass
slot_sync latency                  3 tx_clk cycles on the RTL and on the netlist
                                   (zero delay, SS and FF delays), limit 4
=================================  ==================================================

7 Release and hand-off
======================

``make release`` ran sign-off with its release bars on the same layout,
which compare every figure with runs/signoff.csv:

::

   SIGNOFF PASS txseg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make handoff`` built every view from this layout and read each back,
all passing. Its timing read-back on the block's own Liberty views gives
func setup +4.1 ps at SS and hold +2.7 ps at FF. This layout is release
1.0.

8 Not done
==========

- This build is not one ``make signoff`` from a clean checkout of its final
  flow, since eco_vt changed midway. A fresh clone of 115d418 was started
  as signoff-06.
- The deck checked 69 of the die's 345 windows in each sign-off run.
  ``signoff run --only drc`` with seeds 2 and 3 drew two more sets of 69
  windows on this layout, and both passed. The draws favour windows with
  more wiring and overlap, so part of the die is still unchecked.
- The ECO's hold buffer on rdreq_ready is still chosen without a wire on
  its new net, so its setup cost appears only after routing.

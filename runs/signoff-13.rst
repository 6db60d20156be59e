=======================================================================
signoff-13: SIGNOFF PASS, own clk_core skew and west port checks failed
=======================================================================

1 Run
=====

The build ran in a fresh clone on this machine (15 cores), with build/ a
link to an empty folder under /var/cache, by ``make signoff NUM_CORES=14
RECORD=--record``. The clone was made at commit bffc0e3 (the flow of
e22471e: global route repairs setup to 20 ps). Its first sign-off failed
one check, grid (section 4), and was stopped while its later checks ran.
The clone was then brought to commit 7753a81, which changes only the finish
stage (supply pins of dont_touch cells), and ``make signoff`` ran again:
the finish stage and GDS were made again from the same eco_vt database, and
sign-off and the own checks ran on that final layout. Every stage of the
final layout thus ran the scripts of 7753a81. The second build, signoff-14,
ran beside it from its placement on. Figures that rest on the SRAMs'
abstract, typical-only views are estimates.

.. image:: signoff-13.png
   :width: 400

2 Stages
========

Stage times, and each stage's own report of clk_core (slack in ps, setup at
SS and hold at FF):

==================  ========  ==========  =========  =======================================
Stage               Minutes   Setup (SS)  Hold (FF)  Notes
==================  ========  ==========  =========  =======================================
synthesis           3.2
floorplan to scan   2.9
placement           10.8                             legalized wire length 319,766.6 um,
                                                     database equal to signoff-08's
clock trees         41.3      +8.0        +4.5       west taps and 520 response delay
                                                     buffers; database equal to signoff-12's
global route        17.3      +9.2        +2.1       overflow 0; repair to 20 ps: 6 buffers,
                                                     216 cells resized, 498 hold buffers
detailed route      41.7      +22.4       -8.1       0 violations
ECO                 49.4      +16.3       +2.0       28 hold buffers for 331 endpoints,
                                                     whole block routed again (43.5 min),
                                                     0 violations
ECO check           1.7       +16.3       +3.6       margins of 3 ps and 1 ps met
eco_vt              2.0                              no cell under 5 ps, nothing swapped
fill and GDS        3.6                              second finish: 3.6 minutes
==================  ========  ==========  =========  =======================================

The global route stage read +9.2 ps at SS with no failing endpoint, as the
trial on signoff-12's tree database had (section 3 of signoff-12). The
request paths that missed in signoff-10 to signoff-12 did not return.

3 West port registers
=====================

The tree stage set the taps (log, placement parasitics, ps from the mean):

::

   cts: west request tap behind 7 delay buffers (last BUFx6f_ASAP7_75t_SL): 4.5 ps from its aim at worst (slow +14.1, fast +13.5)
   cts: west response0 tap behind 3 delay buffers (last BUFx3_ASAP7_75t_L): 1.4 ps from its aim at worst (slow -31.4, fast -18.6)
   cts: west response1 tap behind 4 delay buffers (last BUFx6f_ASAP7_75t_SL): 1.8 ps from its aim at worst (slow -31.8, fast -18.6)
   cts: west response2 tap behind 3 delay buffers (last BUFx6f_ASAP7_75t_L): 3.3 ps from its aim at worst (slow -31.5, fast -16.7)
   cts: west response3 tap behind 3 delay buffers (last BUFx6f_ASAP7_75t_L): 3.4 ps from its aim at worst (slow -32.5, fast -16.6)

On the final layout with its extracted parasitics, the own check read
(offsets from the SDC's reference register, which lies at the mean):

==========  ======  =====================  ==========  =========  ========================
Group       Corner  Offset min, mean, max  Setup (ps)  Hold (ps)  Verdict
==========  ======  =====================  ==========  =========  ========================
request     SS      +3.6, +7.1, +11.0      +34.7       +16.3      83 misses at SS, all
response    SS      -42.5, -36.5, -27.8    +45.6       +46.7      more than 10 ps from
request     FF      +4.1, +6.8, +10.3      +122.8      +4.7       their aim; FF passes
response    FF      -28.1, -23.7, -17.8    +142.8      +16.0
==========  ======  =====================  ==========  =========  ========================

Both groups drifted against the mean from the tree stage to the final
layout: the request group by -7.0 ps (SS) and -6.7 ps (FF), the response
groups by about -4.7 ps and -6.1 ps. No repair hold buffer stands on a west
path; every response path has its delay buffer. Sign-off's port register
window passed with 42.5 ps against its 44.4 ps (response_data[164] at SS),
1.9 ps short of failing.

4 Sign-off
==========

The first sign-off failed one check:

::

   FAIL  grid         6 of 7 items passed, 83 s
           fail pins: 1040 supply pins are on no net of their kind (global_connect ties cells that were added late): west_delay26/VDD, west_delay26/VSS, west_delay481/VDD, west_delay481/VSS, west_delay482/VDD and 1035 more

global_connect skips a cell marked dont_touch (ODB-0383), and the tree
stage creates the 520 west response delay buffers dont_touch. The finish
stage now lifts dont_touch for the connection alone and stops on any open
supply pin (commit 7753a81). That check was seen to fail on this build's
first final database (1,040 pins) and to pass after the connection.

The second sign-off, on the final layout of 7753a81's finish stage, ended in:

::

   SIGNOFF PASS txseg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=====================================  ========================================
Figure                                 Value
=====================================  ========================================
Setup, func, SS / TT / FF              +9.7 / +12.0 / +13.4 ps
Hold, func, SS / TT / FF               +8.3 / +11.0 / +3.6 ps
Hold, shift, FF                        +3.6 ps
Port register window, clk_core, SS     42.5 ps (at most 44.4)
Clock-pin slew, TT                     47.2 ps (at most 60)
Static IR drop, VDD / VSS              1.08% (7.56 mV) / 1.06% (7.45 mV)
Power, typical corner                  82.0 mW, 13.1 mW in the clock network
Cell area, placed cells                10,266.9 um2, 59,563 cells
Wire length, vias                      465,299 um, 627,740
DRC                                    no violation in the 69 of 345 windows
                                       that the deck ran
=====================================  ========================================

Timing, power and IR figures are estimates. runs/signoff.csv was written by
this run in its clone and is not committed, since release 1.0.1 was not
made (section 5).

5 Own checks
============

=================================  ==================================================
Check                              Result
=================================  ==================================================
Clock trees                        fail at SS: clk_core skew 87.8 ps over 80 ps
                                   (229.7 to 317.5 ps, mean 278.4); FF passes
                                   (70.8 ps); tx_clk 39.6, hclk 4.5 ps at SS
Lane pin window                    pass: margin +8.3 ps (SS), offsets -13.7 to
                                   +12.3 ps at SS
West ports                         fail at SS (83 misses), pass at FF (section 3)
Cells and outline                  pass
Scan shift                         8 chains, 14,458 flops traced, 2,294 shift
                                   cycles at 5 ns, pass
Four-state, RTL and netlist        pass
slot_sync latency                  3 tx_clk cycles on the RTL and on the netlist
                                   (zero delay, SS and FF delays), limit 4
=================================  ==================================================

The clk_core skew miss is the cost of the response registers' lead. Their
512 clock pins lay at 229.7 to 242.8 ps (late arrival at SS); the other
12,831 clk_core sinks lay at 244.8 to 317.5 ps, a spread of 72.6 ps, whose
latest pins are scheduler cursor registers. With the response registers
clocked inside the others' spread, the domain's skew at SS would be about
73 ps. Release 1.0.1 is therefore not made on this layout: `make own`
fails, and a specification target (80 ps of skew within each domain) is
missed.

6 Next
======

The response paths' hold no longer needs the clock's lead: with a slower
delay cell on each response path the registers can clock near the mean.
The flow on main after this run takes that step; its figures are in the
README's status.

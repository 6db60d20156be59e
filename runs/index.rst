===================
JAMBU-TXSEG run log
===================

1 Runs
======

Each row below is one run of the implementation flow. Slack figures are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, in ps, for clk_core unless the record says otherwise. Figures that
rest on the SRAMs' abstract, typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Cell area (um2)
     - Record
   * - place-01
     - 7a4b9a9 (RTL), 6a10787 (flow)
     - placement
     - -25.7
     - -858
     - not judged (ideal clocks)
     - 0 (trial global route)
     - not run
     - 10,088
     - place-01.rst
   * - cts-01
     - 42e7806 (RTL), f346f50 (flow)
     - global route (detailed route stopped)
     - -12.4
     - -76.8
     - -20.4 (FF)
     - 0
     - not reached
     - 10,746
     - cts-01.rst
   * - grt-02
     - 539238d (flow), 42e7806 (RTL)
     - global route (detailed route in progress)
     - +2.6
     - 0
     - +4.2 (FF)
     - 0
     - 22,852 after the first routing pass
     - 10,545
     - grt-02.rst
   * - cts-03
     - 016fa74 (RTL and placement), flow variants of cts.tcl
     - clock trees only, no repair
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not judged
     - cts-03.rst
   * - signoff-01
     - 016fa74 (flow to global route), ebe2fdc (ECO and finish scripts)
     - detailed route, pass 7 (stopped by the session's end)
     - -9.5 (global route, after repair)
     - -114.6
     - +5.0 (FF)
     - 0
     - 5 after the sixth routing pass
     - not judged
     - signoff-01.rst
   * - signoff-02
     - 999fa18 (flow), 84a863e (RTL)
     - sign-off verdict (FAIL), final layout after the ECO
     - -0.03 (sign-off, after the ECO)
     - -0.03
     - met in clk_core; lane pins -7.2 (output hold, SS)
     - 0
     - 0 after detailed routing and after the ECO
     - 10,708 (global route)
     - signoff-02.rst
   * - signoff-03
     - 3655490 (flow), 84a863e (RTL)
     - sign-off verdict (FAIL), final layout without the ECO (stopped)
     - +9.3 (sign-off)
     - 0
     - -4.0 (FF, one scan path); lane pins met
     - 0
     - 0 after detailed routing
     - 10,383 (sign-off)
     - signoff-03.rst
   * - eco-01
     - 5215132 (ECO), 3655490 (signoff-03's routed database)
     - ECO routing, second attempt (ended by the out-of-memory killer)
     - +9.7 (ECO estimate, after repair)
     - 0
     - +4.4 (FF, ECO estimate, after repair)
     - not run
     - 29 after the second pass of the first attempt
     - not judged
     - eco-01.rst
   * - signoff-04
     - 5215132 (clean build to the ECO), bed324b (eco_vt, fill, GDS, sign-off), 84a863e (RTL)
     - sign-off verdict (OPEN: drc), final layout after the ECO and eco_vt
     - +9.8 (sign-off)
     - 0
     - +1.99 (FF); lane pins met
     - 0
     - 10 'Recheck' markers on tx_clk after the ECO's routing; 1 V1.S.2 marker at sign-off
     - 10,188 (sign-off)
     - signoff-04.rst
   * - signoff-05
     - eb378b1 (clean build to the GDS), 115d418 (eco_vt again, fill, GDS, sign-off, own), 84a863e (RTL)
     - sign-off verdict (PASS), final layout after the ECO and eco_vt
     - +4.6 (sign-off)
     - 0
     - +2.70 (FF); lane pins met
     - 0
     - 0 after detailed routing and after the ECO's routing; 0 at sign-off
     - 10,193 (sign-off)
     - signoff-05.rst
   * - signoff-06
     - 115d418 (clean build, sign-off and own checks in one make signoff), 84a863e (RTL)
     - sign-off verdict (PASS), final layout after the ECO and eco_vt
     - +3.8 (sign-off)
     - 0
     - +2.91 (FF); lane pins met
     - 0
     - 0 after detailed routing and after the ECO's routing; 0 at sign-off
     - 10,193 (sign-off)
     - signoff-06.rst
   * - signoff-07
     - 6dc89e3 (clean build of release 1.0's flow, on another machine), 84a863e (RTL)
     - eco_vt stopped (``invalid command name "NULL"``); no sign-off verdict
     - +4.3 (ECO's own extraction)
     - not recorded
     - -0.13 (FF, ECO's own extraction)
     - 0
     - not run
     - not recorded
     - signoff-07.rst
   * - signoff-08
     - 2e3ca72 (first clean build of the release 1.0.1 flow), 84a863e (RTL)
     - sign-off verdict (FAIL: clocks, port skew 76.9 ps at SS over 44.4), final layout
     - +10.0 (sign-off)
     - 0
     - +1.71 (FF, sign-off)
     - 0
     - 0 after detailed routing and after the ECO's routing; 0 at sign-off
     - 10,238 (sign-off)
     - signoff-08.rst
   * - signoff-09
     - 2e3ca72 (second clean build of the release 1.0.1 flow), 84a863e (RTL)
     - sign-off verdict (FAIL: clocks, port skew, as signoff-08); every database identical to signoff-08's
     - +10.0 (sign-off)
     - 0
     - +1.71 (FF, sign-off)
     - 0
     - 0 after detailed routing and after the ECO's routing; 0 at sign-off
     - 10,238 (sign-off)
     - signoff-09.rst
   * - signoff-10
     - f550fa6 (west response delay buffers, placed halfway), 84a863e (RTL)
     - stopped in detailed route: request paths at -9.9 after global route
     - -9.9 (global route)
     - -285.8
     - +2.1 (FF, global route)
     - 0
     - not run
     - not recorded
     - signoff-10.rst
   * - signoff-11
     - 38347e8 (delay buffers beside their registers, mirroring on one thread), 84a863e (RTL)
     - stopped in detailed route: request paths at -9.5 after global route
     - -9.5 (global route)
     - -272.4
     - +3.3 (FF, global route)
     - 0
     - not run
     - not recorded
     - signoff-11.rst
   * - signoff-12
     - 4ebd5f6 (request registers 15 ps after the mean at SS), 84a863e (RTL)
     - stopped in detailed route: request paths at -6.7 after global route; global route again at a 20 ps repair margin read +9.2
     - -6.7 (global route)
     - -48.9
     - +2.1 (FF, global route)
     - 0
     - not run
     - not recorded
     - signoff-12.rst
   * - signoff-13
     - bffc0e3 (global route repairs to 20 ps), finish of 7753a81 (supply pins of dont_touch cells), 84a863e (RTL)
     - SIGNOFF PASS (27 passed) on the second finish; first finish failed grid (1,040 open supply pins); own checks failed: clk_core skew 87.8 ps at SS, west port aims at SS
     - +9.7 (sign-off)
     - 0
     - +3.6 (FF, sign-off)
     - 0
     - 0 after detailed routing and after the ECO's routing; 0 at sign-off
     - 10,266.9 (sign-off)
     - signoff-13.rst
   * - signoff-14
     - as signoff-13 (second clean build, finish of 7753a81)
     - SIGNOFF PASS (27 passed); every database equal to signoff-13's but global route's bytes; own checks as signoff-13's
     - +9.7 (sign-off)
     - 0
     - +3.6 (FF, sign-off)
     - 0
     - 0 after detailed routing and after the ECO's routing; 0 at sign-off
     - 10,266.9 (sign-off)
     - signoff-14.rst
   * - signoff-15
     - 144af96 (HB4xp67 response delay cells, taps near the mean with a 6 ps drift allowance), 84a863e (RTL)
     - stopped by the ECO check: setup -16.7 at SS on rdreq_ready through an ECO hold buffer
     - -16.7 (ECO check)
     - -16.7
     - +3.2 (FF, ECO check)
     - 0
     - 0 after detailed routing and after the ECO's routing
     - not recorded
     - signoff-15.rst
   * - signoff-16
     - as signoff-15 (second clean build)
     - stopped in detailed route when signoff-15's ECO check failed; tree database equal to signoff-15's, global route's DEF equal
     - +10.6 (global route)
     - 0
     - +3.0 (FF, global route)
     - 0
     - not reached
     - not recorded
     - signoff-16.rst
   * - signoff-17
     - 50db45b (flow da2011e: request taps 2 ps before the mean), 84a863e (RTL)
     - stopped by the ECO check: hold -0.3 at FF on a scan path whose capture clock the ECO's routing of the clock nets made 6.5 ps later
     - +13.1 (ECO check)
     - 0
     - -0.3 (FF, ECO check)
     - 0
     - 0 after detailed routing and after the ECO's routing
     - not recorded
     - signoff-17.rst
   * - signoff-18
     - as signoff-17 (second clean build)
     - stopped after detailed route once signoff-17's ECO check had failed; every database equal to signoff-17's but global route's bytes
     - +8.0 (detailed route)
     - 0
     - -3.9 (FF, detailed route)
     - 0
     - 0 after detailed routing
     - not recorded
     - signoff-18.rst
   * - signoff-19
     - 233c435 (release 1.0.1 flow), 84a863e (RTL)
     - sign-off verdict (PASS), final layout; make own passed; hand-off views read back
     - +9.6 (sign-off, lane outputs); +16.7 on registers
     - 0
     - +5.0 (FF); lane pins met
     - 0
     - 0 after detailed routing and after the ECO's routing; 0 at sign-off
     - 10,248 (sign-off)
     - signoff-19.rst
   * - signoff-20
     - as signoff-19 (second clean build)
     - detailed route (the first was killed for want of memory); routed database equal to signoff-19's
     - -2.6 (global route)
     - not recorded
     - +2.4 (FF, global route)
     - 0
     - 0 after detailed routing
     - not recorded
     - signoff-20.rst
   * - signoff-21
     - d43fa0b (mended RTL, flow of 233c435); sign-off configuration of 18d73da
     - sign-off verdict (PASS), final layout; make own failed west ports and cells and outline
     - +9.8 (sign-off, lane outputs); +12.7 on registers
     - 0
     - +2.6 (FF); lane pins met
     - 0
     - 0 after detailed routing and after the ECO's routing; 0 at sign-off
     - 10,668 (sign-off)
     - signoff-21.rst
   * - signoff-22
     - c2943b8 (RTL and flow of d43fa0b, second clean build); sign-off at 4a1af87
     - sign-off verdict (PASS, 28 with the release comparison), final layout; every database equal to signoff-21's; make own as signoff-21
     - +9.8 (sign-off, lane outputs); +12.7 on registers
     - 0
     - +2.6 (FF); lane pins met
     - 0
     - 0 after detailed routing and after the ECO's routing; 0 at sign-off
     - 10,668 (sign-off)
     - signoff-22.rst
   * - signoff-23
     - e71cfce (walked second looks); global route from 9883fee
     - ECO, stopped by its check (hold -0.5 ps after its routing)
     - -17.0 (global route, plain); +2.0 (global route, critical nets first); +14.2 (ECO)
     - not recorded
     - -0.5 (FF, ECO)
     - 0
     - 0 after detailed routing and after the ECO's routing
     - 10,596.7 (detailed route)
     - signoff-23.rst
   * - signoff-24
     - fca6f73, stages to placement from signoff-23
     - sign-off verdict (PASS), final layout; make own failed west ports
     - +9.3 (sign-off, lane outputs); +14.1 on registers
     - 0
     - +3.8 (FF); lane pins met
     - 0
     - 0 after detailed routing and after the ECO's routing; 0 at sign-off
     - 10,540 (sign-off)
     - signoff-24.rst
   * - signoff-25
     - bf0c20f (RTL and flow of fca6f73, second clean build); sign-off at 0c2afd0
     - sign-off verdict (PASS, 28 with the release comparison), final layout; reports, netlist and extraction equal to signoff-24's
     - +9.3 (sign-off, lane outputs); +14.1 on registers
     - 0
     - +3.8 (FF); lane pins met
     - 0
     - 0 after detailed routing and after the ECO's routing; 0 at sign-off
     - 10,540 (sign-off)
     - signoff-25.rst
   * - signoff-26
     - 010c516 (RTL of e71cfce), stages to detailed route from signoff-24
     - sign-off verdict (PASS), final layout; make own passed all nine checks
     - +9.0 (sign-off, lane outputs); +11.5 on registers
     - 0
     - +4.3 (FF); lane pins met
     - 0
     - 0 after the ECO's routing; 0 at sign-off
     - 10,540 (sign-off)
     - signoff-26.rst
   * - signoff-27
     - 010c516 (release 1.1), clean build
     - sign-off verdict (PASS, 28 with the release comparison), final layout; make own passed all nine checks; hand-off read back
     - +9.0 (sign-off, lane outputs); +11.5 on registers
     - 0
     - +4.3 (FF); lane pins met
     - 0
     - 0 after detailed routing and after the ECO's routing; 0 at sign-off
     - 10,540 (sign-off)
     - signoff-27.rst
   * - signoff-28
     - M5 straps every 3.6 um (flow of the commit that records it), synthesis and floorplan from signoff-27
     - sign-off verdict (PASS, 28 with the record comparison against signoff-24's figures), final layout; make own passed all ten checks; IR 0.71% VDD, 0.78% VSS
     - +5.2 (sign-off, registers); +9.3 at the lane outputs
     - 0
     - +5.5 (FF); lane pins met
     - 0
     - 0 after detailed routing and after the ECO's routing; 0 at sign-off
     - 10,535 (sign-off)
     - signoff-28.rst
   * - signoff-29
     - 3f175ac (flow of signoff-28), clean build
     - sign-off verdict (PASS, 28 with the record comparison against release 1.1's figures), final layout; every stage database equal to signoff-28's; make own passed all ten checks
     - +5.2 (sign-off, registers); +9.3 at the lane outputs
     - 0
     - +5.5 (FF); lane pins met
     - 0
     - 0 after detailed routing and after the ECO's routing; 0 at sign-off
     - 10,535 (sign-off)
     - signoff-29.rst
   * - signoff-30
     - e9206aa (mended tracker, flow of signoff-28), clean build on an earlier machine
     - sign-off verdict (PASS, 27), release run (28, record 19 of 19) and hand-off passed; make own failed the RTL four-state and slot_sync checks (no compile) and the netlist slot_sync check; build folder lost
     - +9.5 at the lane outputs (sign-off)
     - 0
     - +4.8 (FF); lane pins met
     - 0
     - 0 after detailed routing and after the ECO's routing; 0 at sign-off
     - not kept
     - signoff-31.rst
   * - signoff-31
     - 4249979 (mended tracker, flow of signoff-28), clean build
     - sign-off verdict (PASS, 27, recorded), release run (28, record 19 of 19) and hand-off passed; make own passed nine of ten checks, the netlist slot_sync check failed (an Icarus unknown on an unreset register), so not released
     - +16.2 (sign-off, registers); +9.5 at the lane outputs
     - 0
     - +4.8 (FF); lane pins met
     - 0
     - 0 after detailed routing and after the ECO's routing; 0 at sign-off
     - 10,546.6 (sign-off)
     - signoff-31.rst
   * - signoff-32
     - 98ed890 (tracker cut count reset, flow of signoff-28), clean build; release 1.2
     - sign-off verdict (PASS, 27, recorded), release run (28, record 19 of 19) and hand-off passed; make own passed all ten checks
     - +11.8 (sign-off, registers); +9.6 at the lane outputs
     - 0
     - +6.3 (FF); lane pins met
     - 0
     - 0 after detailed routing and after the ECO's routing; 0 at sign-off
     - 10,483.0 (sign-off)
     - signoff-32.rst

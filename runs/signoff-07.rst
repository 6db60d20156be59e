=====================================================
signoff-07: clean build of release 1.0's flow, failed
=====================================================

1 Run
=====

A checkout of commit 6dc89e3, whose flow is that of commit 115d418 (release
1.0), was built on another machine of the project's kind (15 cores), as a
new user would: ``make signoff NUM_CORES=14`` in a fresh clone, with build/ a
link to an empty folder under /var/cache. The build stopped at the eco_vt
stage after 77 minutes, with no sign-off verdict. No layout picture exists,
since the build never reached the finish stage, and nothing of it is kept.

2 Stages
========

==============  ==========  ====================================================
Stage           Minutes     Notes
==============  ==========  ====================================================
synthesis       1.6
placement       4.1         legalized wire length 319,766.5 um (signoff-04's;
                            signoff-05 and signoff-06 read 319,766.6)
clock trees     3.5
global route    8.6         457 hold buffers (signoff-04 444, signoff-05 and
                            signoff-06 453)
detailed route  26.7
ECO             29.4
eco_vt          stopped     ``invalid command name "NULL"``
==============  ==========  ====================================================

Its last lines were:

::

   eco: after repair, before routing: worst setup slack 7.3 ps, worst hold slack 4.0 ps
   eco: routed and extracted: worst setup slack 4.3 ps, worst hold slack -0.1 ps
   eco_vt: before: worst setup slack 4.3 ps, worst hold slack -0.1 ps
   Error: eco_vt.tcl, 56 invalid command name "NULL"
   make: *** [Makefile:142: build/txseg/eco/8_eco_vt.odb] Error 1

3 What its reports show
=======================

- Hold at FF, -0.13 ps: rdreq_ready, input3865 (BUFx12f_ASAP7_75t_SL),
  _81460_ (AND3x1_ASAP7_75t_L), scheduler.issue_unit.build_seg_valid's D.
  Its capture clock arrived at 181.5 ps against the 149.6 ps mean arrival
  that the input delay counts from. In signoff-05 the same register clocked
  38 ps before the mean at SS (220.3 against 258.3 ps), which is why that
  build needed a hold buffer on the port that cost 39 ps of setup and then
  three SLVT swaps.
- Setup at SS, +4.3 ps: rdrsp_data[475] into
  datapath.response_fill.response_data[475]. This path lay under eco_vt's
  5 ps threshold, and its cells have brackets in their names.

The ECO read +4.0 ps of hold before its routing and -0.13 ps after it, and
handed that miss on to eco_vt.

4 Causes and fixes
==================

The causes were confirmed on this machine on builds of the same commit, and
each fix is in the flow of release 1.0.1.

==============================  =================================================  ===========================
Cause                           Evidence                                           Fix
==============================  =================================================  ===========================
eco_vt passed STA's full name   On the global-route database of a build of         eco_vt takes each cell's
of a cell to the database's     6dc89e3, STA names the cell                        database instance from
findInst                        ``datapath.response_fill.response_data[475]$_DFF   STA's object
                                _P_`` and the database
                                ``datapath.response_fill.response_data\[475\]$_
                                DFF_P_``; findInst on STA's name returned NULL
The port registers' clock       The registers clocked early by more than 5 ps      Two clock taps of their
arrival against the mean        at placement estimates moved one buffer level      own, set against the mean
swung between builds            down (+25 to +31 ps, response data) and the rest   (plan, section 8.1)
                                stayed on their leaves (-6 to +10 ps), so one
                                register could land early or late by tens of ps
The flow read the SDC before    The SDC picks the register nearest the mean        Every stage and own check
the parasitics, so its port     arrival as the ports' reference when it is read.   reads the parasitics first,
budgets counted from another    On the tree database of a build of 6dc89e3 the     as sign-off does
reference register than         register picked without wires clocked 31.7 ps
sign-off's                      after the mean at SS and 19.1 ps at FF once the
                                wires were estimated
The ECO handed a known miss on  Hold +4.0 ps before routing, -0.13 ps after        Margins of 10 ps before
                                                                                   routing; eco_check stops
                                                                                   the build under 3 ps of
                                                                                   setup or 1 ps of hold
Two builds of one commit        Two builds of 6dc89e3 side by side on this         Database objects sorted by
differed                        machine had identical databases through            name
                                placement, and their tree databases differed
                                only in the numbering of the port capture clock
                                buffers, which the tree stage sorted by their
                                Tcl handles (memory addresses)
==============================  =================================================  ===========================

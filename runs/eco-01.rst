=====================================================
eco-01: ECO trial on signoff-03's routed database
=====================================================

1 Run
=====

signoff-03's ECO stopped in its first detailed-routing pass with 1.66
million violations, so its fill, GDS and sign-off ran on the routed database
without repair. This trial ran the ECO of commit 5215132 on the same routed
database (route stage of signoff-03, flow 3655490) at 14 threads. The only
change that bears on routing is that the parasitics now come from a session
of its own (flow/eco_extract.tcl), so the ECO's session never extracts. The
trial shared the machine with the clean build signoff-04 and was ended by
the kernel's out-of-memory killer when that build began its own detailed
routing, so it wrote no database and no sign-off ran on it.

2 Repair
========

With the parasitics read from the SPEF, the ECO saw what sign-off had seen
on signoff-03's final layout. The table below lists the figures of the
reports before and after repair, at the estimates of the ECO's own session.

==========================================  =================  ================
Item                                        Before repair      After repair
==========================================  =================  ================
Slew over 320 ps at SS                      66 pins, 4 nets,   none
                                            worst 415.2 ps
Hold at FF (scan path into cursor index)    -3.96 ps           +4.4 ps
Setup at SS                                 +9.7 ps            +9.7 ps
Cells added or resized                      \                  14 (4 slew, 10
                                                               hold buffers)
Nets routed again                           \                  28
==========================================  =================  ================

The four nets are scan-enable branches. The worst is a BUFx10 that drives
84 SE pins at the end of a string of BUFx5 buffers with 41 to 59 loads each,
which placement's repair built. Slew is now
repaired to 80% of its limit at placement, the tree stage and global route,
so that the ECO has less to do.

3 Detailed routing
==================

signoff-03's ECO extracted in its own session and then routed there. Its
first pass had 754,885 violations at 30% of the block. Here the same pass
had 54 at 30% and 189 at its end, and the second pass left 29, as the log
shows.

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 54 violations.
   [INFO DRT-0199]   Number of violations = 189.
   [INFO DRT-0199]   Number of violations = 29.
   [ERROR DRT-1231] Pin transmitter.header_word\[149\]$_DFF_P_/SI does not have access point

The third pass stopped with DRT-1231 on a pin whose net the ECO had not
touched, beside a new buffer. The ECO then removed that net's wire and
routed again, which repeated pin access (11 minutes) and the first pass (16
minutes, 221 violations). Each of the first three passes visits every
worker of the block, so a pass takes 15 to 18 minutes even with few nets to
route, and pin access 11.

Since this trial, the ECO also removes the wires of every signal net of a
cell within two sites of a changed one before it routes, and skips routing
when repair has changed nothing. That change has not run yet.

4 Memory
========

The ECO's detailed routing peaked at 29.3 GB, as much as the first detailed
route of the block. Two detailed routes of this block cannot run side by
side on this machine (47 GB).

5 Not done
==========

Fill, GDS, sign-off and the own checks did not run on this trial, so it
shows only that the ECO routes with the parasitics read from a session of
its own. The clean build signoff-04 runs the same ECO in its own ECO stage.

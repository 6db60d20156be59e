=======================================================================
signoff-16: second clean build of 144af96, stopped in detailed route
=======================================================================

1 Run
=====

The second clean build of commit 144af96 ran in a clone of its own on this
machine, with build/ a link to an empty folder under /var/cache, at 14
threads. ``make grt NUM_CORES=14`` started when signoff-15 reached
detailed routing. It was stopped once, during global route, to give
signoff-15's ECO the machine, and resumed a minute later by ``make grt``
from its saved tree database, once that database had been found equal to
signoff-15's. Its detailed route started when signoff-15's ECO ended, and
was stopped 14 minutes in, when signoff-15's ECO check had failed: this
build runs the same scripts on the same tree database, so it was not
carried on.

2 Stages
========

==================  ========  ===============================================
Stage               Minutes   Against signoff-15
==================  ========  ===============================================
synthesis           2.8       equal
floorplan to scan   4.0       equal
placement           12.5      differs in two registers' orientation
                              (legalized wire length 319,766.6 um, equal to
                              signoff-13's placement; signoff-15: 319,766.5)
clock trees         51.0      tree database and repaired database equal
global route        25.1      bytes differ; DEF equal
detailed route      stopped
==================  ========  ===============================================

Stage times are longer than signoff-15's, since the stages shared the
machine with signoff-15's detailed route and ECO. The cause of the
placement difference, and why it vanishes at the tree stage, is in
signoff-15's record, section 4.

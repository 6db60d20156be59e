=========================================================================
signoff-20: second clean build of 233c435, stopped after detailed route
=========================================================================

1 Run
=====

The build ran in a fresh clone on this machine (15 cores), with build/ a
link to an empty folder under /var/cache, at commit 233c435, beside
signoff-19. It ran ``make grt NUM_CORES=14`` at a lower priority from
the start, and ``make finish NUM_CORES=14`` once signoff-19's ECO stage
had ended, so that the two builds' detailed routes and ECOs never
overlapped. Figures that rest on the SRAMs' abstract, typical-only views
are estimates.

2 Repeatability
===============

The table below compares each stage's database with signoff-19's (MD5 of
the file).

==================  ===========================================================
Database            Against signoff-19
==================  ===========================================================
synthesis           equal
floorplan to scan   equal
placement           equal (legalized wire length 319,766.6 um in both)
tree stage          equal, and equal to signoff-17's
tree repair         equal, and equal to signoff-17's
global route        differs in bytes, as in every earlier pair of builds; its
                    worst-path and setup reports are equal to signoff-19's,
                    with 558 hold buffers in both
detailed route      equal (second run), and equal to signoff-17's
==================  ===========================================================

3 Detailed route killed
=======================

The first detailed route was killed by the kernel 55 minutes in, at 60% of
a late pass:

::

   Out of memory: Killed process 18391 (openroad.bin) total-vm:28064940kB, anon-rss:26364884kB
   make: *** [Makefile:133: build/txseg/route/8_route.odb] Error 137

signoff-19's sign-off and own checks ran beside it at a lower priority
(about 11 GB together), and the hand-off views of signoff-19 had been
started six minutes before. The router itself held 26.4 GB of the
machine's 47 GB. The hand-off was started too early: the stagger of the
two builds keeps their detailed routes and ECOs apart, but nothing else
that runs beside a detailed route is held to the rest of the memory.
``make route NUM_CORES=14`` then ran again in the same build folder, with
signoff-19's release run beside it at a lower priority and with the
highest out-of-memory score, so that the kernel would end the release run
first. Its inputs were unchanged, so no earlier stage ran again. Its first
pass read 15,933 violations, as signoff-19's did, and took twice as long
beside the release run (25.9 against 13.5 minutes). The stage took 75.4
minutes, its passes read 15,933, 2,173, 1,464, 86, 2, 2 and 0 violations,
and its database equals signoff-19's.

4 Not done
==========

The ECO, eco_vt, fill, GDS, sign-off and the own checks did not run: the
ECO takes about an hour, which did not fit before the session's end. They
are the remaining stages of ``make finish`` and ``make signoff`` in the
same build folder.

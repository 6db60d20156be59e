========================================================================
signoff-18: second clean build of 50db45b, stopped after detailed route
========================================================================

1 Run
=====

The build ran in a fresh clone on this machine (15 cores), with build/ a
link to an empty folder under /var/cache, at commit 50db45b (the flow of
da2011e), beside signoff-17. It ran ``make grt NUM_CORES=14`` while
signoff-17 routed, at a lower priority, and ``make finish NUM_CORES=14``
once signoff-17's ECO had ended. signoff-17's ECO check had stopped that
build by then (a hold miss of -0.3 ps at FF), and this build's ECO would
have run the same scripts on the same routed database, so it was stopped
after detailed route to free the machine's memory for the ECO of the fix.
No ECO, final layout, sign-off or own check exists for it. Figures that
rest on the SRAMs' abstract, typical-only views are estimates.

2 Repeatability
===============

The table below compares each stage's database with signoff-17's (MD5 of
the file).

==================  ===========================================================
Database            Against signoff-17
==================  ===========================================================
synthesis           equal
placement           equal (legalized wire length 319,766.5 um in both)
tree stage          equal, and equal to the trial of da2011e recorded in
                    signoff-15
tree repair         equal, and equal to that trial
global route        differs in bytes, as in every earlier pair of builds
detailed route      equal, and equal to that trial
==================  ===========================================================

Both placements took the same orientation for every register this time
(signoff-15 and signoff-16 had differed in two). The stage times were
longer than signoff-17's (tree stage 44.7 minutes against 32.9, global
route 30.8 against 17.4), because its stages up to global route ran at a
lower priority beside signoff-17's detailed route; detailed route took
43.2 minutes against 42.7.

3 Not done
==========

The ECO, eco_vt, fill, GDS, sign-off and the own checks did not run.

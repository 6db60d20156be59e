=====================================================================
signoff-23: clean build of the walked second looks (commit e71cfce)
=====================================================================

1 Run
=====

The RTL of commit e71cfce keeps each tracker entry's second-look request in
a spare bit of the entry, taken by a walk over the used entries, in place
of 256 flags with their decoders and lowest-index search. Synthesis gave
16,693.7 um2 (signoff-21: 16,865.5), and the floorplan check on this
build's placement read a starting utilization of 52.14% (pass, against 52%
and 0.5 points either way).

The build ran in a fresh clone with ``make finish NUM_CORES=14``. Global
route's repair ended at -17.0 ps at SS, and the build was stopped in
detailed route. Global route ran again on the same tree database in
another folder with the change of commit 9883fee, and the flow went on
from there to the ECO, whose check stopped it. The picture shows the ECO's
unchecked layout (layout_image.py on the ECO's box listing).

.. image:: signoff-23.png
   :width: 400

2 Stages
========

Each stage's own report of clk_core (slack in ps, setup at SS and hold at
FF) is listed below.

==================  ========  ==========  =========  =======================================
Stage               Minutes   Setup (SS)  Hold (FF)  Notes
==================  ========  ==========  =========  =======================================
synthesis           1.1                              16,693.7 um2 (lib area)
placement           3.0                              328,314.7 um after legalization
clock trees         16.2
tree repair         2.3       -4.5        +3.1       6,227 hold buffers
global route        9.6       -17.0       +5.0       plain routing; stopped here
global route        9.7       +2.0        +4.5       worst 1% of nets first, low-resistance
                                                     layers (9883fee); no overflow,
                                                     155 hold buffers
detailed route      21.2      +5.9        -1.0       0 violations, 480,613 um, 680,959 vias
ECO                 26.5      +14.2       -0.5       287 cells changed; 1,214 clock nets
                                                     keep their wires
ECO check           0.8                              stopped the build
==================  ========  ==========  =========  =======================================

Global route put rdreq_ready's net, from its pin at the south end of the
west edge to the request enables 100 um away, on low layers. Its repair
left the request header registers at -17.0 ps (from -24.6 ps before
repair):

::

   rdreq_ready (in)                                  880.70
   input3721/Y (BUFx12f_ASAP7_75t_SL)         19.35  900.04
   _58914_/Y (AO21x2_ASAP7_75t_SL)            83.96  984.01
   ...
   scheduler.issue_unit.request_header[23]$_DFFE_PP_/D   1104.55
   slack (VIOLATED)                                      -16.98

Routed again with ``-critical_nets_percentage 1 -resistance_aware``, after
the constraints and placement parasitics were loaded so that the router
knew the slacks, the same tree database read -13.9 ps before repair and
+2.0 ps after it, with no overflow and 592,868 um of global wire (594,548
before).

The ECO read +10.6 ps of setup and +6.0 ps of hold before its routing, and
+14.2 ps and -0.5 ps after it. The check named one path:

::

   eco_check: miss: hold -0.5 ps (margin 1.0): datapath.frame_transfer.stg_write_data[4]$_DFF_P_/QN -> g_staging[0].staging_sram.macro/wdata_in[4]

That path lost 6.5 ps of hold in the ECO's routing, more than the 5 ps
between the repair's 6 ps margin and the check's 1 ps. Commit da9214a sets
the ECO's hold margin to 8 ps. The ECO was not run again on this build.

3 West ports at the tree stage
==============================

The project's west-ports check, pointed at the tree database with
placement parasitics, read 8 misses at SS, all eight response control
registers (fill_busy, returned_frame[0] to [3], returned_segment[0] and
[1], response_last) 10.5 to 11.0 ps after their aim, and no hold buffer on
a west path. Global route's database gave the same. These registers are
placed with the request logic, away from the payload SRAMs, and shared a
leaf of the lowest response group 46 um from its tap. Commit b59c671 puts
them in the request tap's group (run signoff-24).

4 Not done
==========

- Sign-off and the own checks did not run: no final layout exists.

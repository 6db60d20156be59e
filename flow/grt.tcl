# ==============================================================================
# grt.tcl : global route, repair and antennas of txseg
# ==============================================================================

set build $::env(BUILD)
read_db $build/cts/6_cts.odb
set_thread_count $::env(NUM_CORES)
source flow/session.tcl
source flow/reports.tcl

set reports $build/reports
file mkdir $reports $build/grt

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Half of the M2 and M3 tracks are kept back for the detailed router, a
# quarter above. With a quarter everywhere, M2 and M3 carried 58% of the wire
# and detailed routing began with 22,661 violations on them; with half
# everywhere, global routing still had overflow after 45 extra iterations.
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25
pin_access

# The worst 1% of nets by slack are routed first and on the layers of least
# resistance. On signoff-23's tree database, plain routing put rdreq_ready's
# 100 um net low and left -17.0 ps at SS after repair; with this the repair
# ended at +2.0 ps with no overflow.
session_constraints
estimate_parasitics -placement
global_route -critical_nets_percentage 1 -resistance_aware \
  -congestion_iterations 100 -verbose -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing
stage_reports grt_initial

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

estimate_parasitics -global_routing
# Setup is repaired to 20 ps on global-route parasitics. rdreq_ready's
# 105 um net lay on M2 and M3 in three builds, and at a margin of 5 ps the
# repair stopped with its paths still at -6.7 ps at SS (signoff-12); at
# 20 ps, run on the same tree database, it ended at +9.2 ps with no path
# under 0 and 6 buffers and 216 resized cells in all.
repair_timing -setup -setup_margin 20 -repair_tns 100
# Hold is repaired to the tree stage's 6 ps. At 10 ps, signoff-03 spent 25
# minutes here on 2,564 endpoints and added 5 buffers; the ECO repairs what
# routing takes away.
repair_timing -hold -hold_margin 6 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose

estimate_parasitics -global_routing
stage_reports grt

write_db $build/grt/7_grt.odb

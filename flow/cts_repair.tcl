# ==============================================================================
# cts_repair.tcl : timing repair of txseg with the clock trees built
# ==============================================================================

set build $::env(BUILD)
read_db $build/cts/6_tree.odb
set_thread_count $::env(NUM_CORES)
source flow/session.tcl
source flow/reports.tcl

set block [ord::get_db_block]
estimate_parasitics -placement
session_constraints
stage_reports tree

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 6 -max_buffer_percent 30
restore_launch_flops
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
stage_reports cts

write_db $build/cts/6_cts.odb

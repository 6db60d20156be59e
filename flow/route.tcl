# ==============================================================================
# route.tcl : detailed route of txseg
# ==============================================================================

set build $::env(BUILD)
read_db $build/grt/7_grt.odb
set_thread_count $::env(NUM_CORES)
source flow/session.tcl
session_constraints

set reports $build/reports
file mkdir $reports $build/route

if {![grt::have_routes]} { error "route: the database holds no global routes" }

# V1 obstructions beside the clock gates' pin cuts (via_guard.tcl); they stay
# in the database through the ECO's routing
source flow/via_guard.tcl
guard_clock_gate_vias [ord::get_db_block]

# Past the sixth pass the last few violations took 8 to 20 minutes a pass on
# one thread, so routing stops after ten passes and what is left stands as a
# listed miss
detailed_route \
  -output_drc $reports/route_drc.rpt -output_maze $build/route/maze.log -droute_end_iter 10 \
  -drc_report_iter_step 5 -verbose 1

# Antenna repair after routing, rerouting only what it changed
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 10
  detailed_route \
    -output_drc $reports/route_drc.rpt -output_maze $build/route/maze.log -droute_end_iter 10 -verbose 1
}
check_antennas -report_file $reports/route_antennas.txt

write_db $build/route/8_route.odb

# ==============================================================================
# eco.tcl : timing ECO on the routed database of txseg
# ==============================================================================

set build $::env(BUILD)
read_db $build/route/8_route.odb
set_thread_count $::env(NUM_CORES)
source flow/session.tcl
source flow/reports.tcl

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports $build/eco

# The kit has one set of extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/eco/route.spef
read_spef -corner slow $build/eco/route.spef
read_spef -corner fast $build/eco/route.spef
stage_reports route

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

# Each net's pins and each cell's place before the repair, to find what it
# touched
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_signature $net]
}

global_route -start_incremental
repair_timing -setup -setup_margin 2 -repair_tns 100
repair_timing -hold -hold_margin 4 -max_buffer_percent 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Nets with new, moved or resized pins lose their wires and are routed again
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
puts "eco: $touched nets to route again"

detailed_route \
  -output_drc $reports/eco_drc.rpt -output_maze $build/eco/maze.log -droute_end_iter 64 -verbose 1

# Antennas on the nets routed again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 10
  detailed_route \
    -output_drc $reports/eco_drc.rpt -output_maze $build/eco/maze.log -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/eco_antennas.txt

write_db $build/eco/8_eco.odb

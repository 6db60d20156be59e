# ==============================================================================
# eco_check.tcl : the ECO's own check of its routed result
# ==============================================================================

# A session of its own, which reads the ECO's database and parasitics and
# then the constraints, in sign-off's order, so that the port budgets count
# from the register that sign-off will pick. The ECO's database takes its
# final name only when setup and hold meet the ECO's acceptance margins
# (eco.tcl states them and their reasons); otherwise the stage stops and
# names the paths, and nothing goes on to eco_vt or sign-off.
set build $::env(BUILD)
read_db $build/eco/8_eco_unchecked.odb
set_thread_count $::env(NUM_CORES)
source flow/session.tcl
source flow/reports.tcl
source $build/eco/margins.tcl
set reports $build/reports

foreach corner $::flow_corners {
  read_spef -corner $corner $build/eco/8_eco.spef
}
session_constraints

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
puts "eco_check: worst setup slack [format %.1f $setup_wns] ps, worst hold slack [format %.1f $hold_wns] ps"

set misses {}
foreach {delay margin label} [list max $eco_setup_accept setup min $eco_hold_accept hold] {
  foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 50 -endpoint_path_count 1] {
    lappend misses [format "%s %+.1f ps (margin %.1f): %s -> %s" $label [get_property $path slack] $margin \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
if {[llength $misses]} {
  report_checks -path_delay max -slack_max $eco_setup_accept -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $reports/eco_misses.txt
  report_checks -path_delay min -slack_max $eco_hold_accept -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} >> $reports/eco_misses.txt
  foreach miss $misses { puts "eco_check: miss: $miss" }
  error "eco_check: [llength $misses] endpoints under the ECO's margins after routing (paths in reports/eco_misses.txt)"
}
file rename -force $build/eco/8_eco_unchecked.odb $build/eco/8_eco.odb
puts "eco_check: setup [format %.1f $setup_wns] ps >= $eco_setup_accept ps and hold [format %.1f $hold_wns] ps >= $eco_hold_accept ps after routing"

# ==============================================================================
# place.tcl : timing-driven placement of txseg
# ==============================================================================

set build $::env(BUILD)
read_db $build/scan/4_scan.odb
set_thread_count $::env(NUM_CORES)

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
read_sdc constraints/txseg_func.sdc

# Free the test straps, which repair skips while they are constant, and cut
# their paths instead. The sign-off modes hold them by case analysis.
foreach strap {scan_en test_mode} {
  unset_case_analysis [get_ports $strap]
  set_false_path -from [get_ports $strap]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  M4-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set reports $build/reports
file mkdir $reports $build/place

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

check_setup -verbose > $reports/place_check_setup.txt

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole block
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# The scan stage left a wirelength-driven placement, which this one refines
global_placement -timing_driven -routability_driven -skip_initial_place -density $::env(PLACE_DENSITY)

# ------------------------------------------------------------------------------
# Repair and legalisation
# ------------------------------------------------------------------------------

# Each lane pin gets one port buffer after placement, and its launch flop's
# output net is left alone until then, so that every lane path is alike
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^transmitter\.g_lane\\?\[\d\\?\]\.launch\.} [$inst getName]]} {
    [[$inst findITerm QN] getNet] setDoNotTouch 1
  }
}

# Slew is repaired to 80% of its limit. Routed, the scan-enable buffers of
# signoff-03 drove chains of 50 to 84 loads each and reached 408 ps at SS
# against 320, where the global-route estimates had shown none.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
# Mirroring runs on one thread. At 14 threads it flipped the same two
# neighbouring response registers (response_data[268] and [269]) in two of
# five placements of the same inputs. One thread did not cure it: signoff-15
# flipped them again (legalized wire length 319,766.5 against 319,766.6 um).
# The tool keeps its net boxes in a hash map keyed by the nets' addresses and
# sorts them by length with an unstable sort, so nets of equal length are
# visited in an order set by the memory layout, and these two registers'
# gains tie. The tree stage's legalization puts every cell back in its row's
# orientation, so that the tree databases of signoff-15 and signoff-16, one
# of each placement, were equal to the byte.
set_thread_count 1
optimize_mirroring
set_thread_count $::env(NUM_CORES)
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

proc clock_summary {file} {
  set out [open $file w]
  puts $out [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    set tns 0.0
    set count 0
    foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
      incr count
    }
    puts $out [format "%-10s %10s %12.1f %10d" $name [expr {$wns eq "none" ? $wns : [format %.1f $wns]}] $tns $count]
  }
  close $out
}
clock_summary $reports/place_clocks.txt

report_checks -path_delay max -group_path_count 20 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Worst endpoints of each clock, with their start points
set out [open $reports/place_worst.txt w]
foreach clock [get_clocks *] {
  foreach path [find_timing_paths -path_group [get_name $clock] -path_delay max -group_path_count 15 -endpoint_path_count 1] {
    puts $out [format "%-9s %9.1f  %-60s %s" [get_name $clock] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out

# Cells, areas and flavour share
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set counts [dict create L 0 SL 0]
set areas [dict create cells 0.0 macros 0.0]
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr instances
  dict set areas [expr {[$master isBlock] ? "macros" : "cells"}] \
    [expr {[dict get $areas [expr {[$master isBlock] ? "macros" : "cells"}]] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> flavour]} { dict incr counts $flavour }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set out [open $reports/place_area.txt w]
puts $out [format "instances    %8d" $instances]
puts $out [format "LVT cells    %8d" [dict get $counts L]]
puts $out [format "SLVT cells   %8d  (%.1f%%)" [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / ([dict get $counts L] + [dict get $counts SL])}]]
puts $out [format "cell area    %10.1f um2" [dict get $areas cells]]
puts $out [format "macro area   %10.1f um2" [dict get $areas macros]]
puts $out [format "core area    %10.1f um2" $core_area]
puts $out [format "utilization  %10.1f %%" [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]]
close $out

write_db $build/place/5_place.odb

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

# A trial global route, for its overflow only; the database above stays unrouted
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt

# Box listing for the layout picture
set listing [open $build/place/5_place.boxes w]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
puts $listing "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $listing "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $listing "pin [expr {[$box xMin] / double($dbu) - 0.3}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu) + 0.3}] [expr {[$box yMax] / double($dbu)}]"
  }
}
close $listing

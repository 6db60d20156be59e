# ==============================================================================
# reports.tcl : stage timing, area and layout listings
# ==============================================================================

# Timing by clock and corner, worst paths, electrical misses, cell counts and
# the box listing of the layout picture, under reports/ with the stage's name
proc stage_reports {stage} {
  set reports $::env(BUILD)/reports
  set block [ord::get_db_block]
  set corners $::flow_corners

  # Slack by clock
  set out [open $reports/${stage}_clocks.txt w]
  puts $out [format "%-6s %-10s %10s %12s %8s %10s %12s %8s" corner clock "WNS (ps)" "TNS (ps)" failing "WHS (ps)" "THS (ps)" failing]
  foreach corner $corners {
    foreach clock [get_clocks *] {
      set name [get_name $clock]
      set line [list $corner $name]
      foreach delay {max min} {
        set worst [find_timing_paths -corner $corner -path_group $name -path_delay $delay -group_path_count 1]
        set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
        set total 0.0
        set count 0
        foreach path [find_timing_paths -corner $corner -path_group $name -path_delay $delay \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set total [expr {$total + [get_property $path slack]}]
          incr count
        }
        lappend line $wns [format %.1f $total] $count
      }
      puts $out [format "%-6s %-10s %10s %12s %8s %10s %12s %8s" {*}$line]
    }
  }
  close $out

  # Worst paths and endpoints
  foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/${stage}_${corner}_setup.txt
    report_checks -corner $corner -path_delay min -group_path_count 5 > $reports/${stage}_${corner}_hold.txt
  }
  set out [open $reports/${stage}_worst.txt w]
  foreach corner $corners {
    foreach delay {max min} {
      foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 40 -endpoint_path_count 1 -slack_max 0] {
        puts $out [format "%-5s %-4s %-9s %9.1f  %-60s %s" $corner $delay [get_name [get_property $path endpoint_clock]] \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  report_clock_skew > $reports/${stage}_skew.txt

  # Cells, areas and flavour share
  set dbu [$block getDefUnits]
  set counts [dict create L 0 SL 0 other 0]
  set cell_area 0.0
  set macro_area 0.0
  set instances 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr instances
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set die [$block getDieArea]
  set out [open $reports/${stage}_area.txt w]
  puts $out [format "instances    %8d" $instances]
  puts $out [format "LVT cells    %8d" [dict get $counts L]]
  puts $out [format "SLVT cells   %8d  (%.1f%%)" [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts L] + [dict get $counts SL])}]]
  puts $out [format "cell area    %10.1f um2" $cell_area]
  puts $out [format "macro area   %10.1f um2" $macro_area]
  puts $out [format "core area    %10.1f um2" $core_area]
  puts $out [format "utilization  %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $out [format "die          %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  close $out

  # Box listing for the layout picture
  file mkdir $::env(BUILD)/$stage
  set listing [open $::env(BUILD)/$stage/$stage.boxes w]
  puts $listing "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match {*clkbuf*} [$inst getName]] || [string match tx_lane_tap* [$inst getName]]} {
      set kind clock
    } else {
      set kind cell
    }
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
}

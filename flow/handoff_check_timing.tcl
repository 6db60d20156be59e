# ==============================================================================
# handoff_check_timing.tcl : read back models, netlist, parasitics and SDC
# ==============================================================================

set handoff $::env(HANDOFF)
set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)

# The kit's timing groups on output pins
suppress_msg 1212
foreach lib $::env([dict get {SS SLOW_LIBS FF FAST_LIBS} $corner]) {
  read_liberty $lib
}
read_verilog $handoff/txseg.v
link_design -no_black_boxes txseg
read_sdc $handoff/txseg_$mode.sdc
read_spef $handoff/txseg.spef

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------

set instances [llength [get_cells *]]
set ports     [lmap port [get_ports *] { get_full_name $port }]
puts "netlist: $instances instances, [llength $ports] ports"

# A driver without parasitics must also be without a load, as are unread
# inputs and unused SRAM outputs
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { error "no annotation report" }
set loaded {}
foreach name [lrange [split [string trim $annotation] \n] 1 end-1] {
  set name [string trim $name]
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
puts "parasitics: $unannotated drivers without parasitics, [llength $loaded] of them with a load"
if {[llength $loaded]} { error "nets without parasitics: [lrange $loaded 0 9]" }

# ------------------------------------------------------------------------------
# Block model
# ------------------------------------------------------------------------------

read_liberty $handoff/txseg_$corner.lib
set model [get_lib_cells txseg_$corner/txseg]
set pins {}
foreach pin [get_lib_pins -of_objects $model] {
  lappend pins [get_name $pin]
}
set missing {}
foreach port $ports {
  if {$port ni $pins} { lappend missing $port }
}
set arcs {}
foreach arc_set [$model timing_arc_sets] {
  dict incr arcs [$arc_set role]
}
set counts [lmap role {setup hold {Reg Clk to Q} {max clock tree path}} {
  expr {[dict exists $arcs $role] ? [dict get $arcs $role] : 0}
}]
puts [format "model txseg_%s: %d pins, %d setup, %d hold and %d clock-to-output arcs, insertion of %d clocks" $corner \
  [llength $pins] {*}$counts]
if {[llength $missing]} { error "model txseg_$corner lacks ports [lrange $missing 0 9]" }
if {0 in $counts} { error "model txseg_$corner lacks a kind of arc" }

# ------------------------------------------------------------------------------
# Timing summary
# ------------------------------------------------------------------------------

# With scan_en held high, as in shift mode, the kit's clock gate view passes
# no rising edge, so the registers behind clock gates are untimed here. Sign-off
# reads a view without that condition and times them.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1
foreach {delay check} {max setup min hold} {
  set failing 0
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $end slack] < 0} { incr failing }
  }
  puts [format "timing %s %s %s: worst slack %.1f ps, total negative %.1f ps, %d failing endpoints" $mode $corner \
    $check [worst_slack -$delay] [total_negative_slack -$delay] $failing]
}

# ==============================================================================
# eco.tcl : lane and timing ECO on the routed database of txseg
# ==============================================================================

set build $::env(BUILD)
read_db $build/route/8_route.odb
set_thread_count $::env(NUM_CORES)

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $build/reports
file mkdir $reports $build/eco

# The lane structure changes below; the session marks it again afterwards
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  M4-$::env(MAX_ROUTING_LAYER)

# Each net's pins and each cell's place before the ECO, to find what it
# touched
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

proc touched_nets {before} {
  set touched {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    lappend touched $net
  }
  return $touched
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_signature $net]
}

# Each cell's place and master before the ECO: legalisation moves only the
# cells that the ECO added, moved or resized, so that few nets lose their wires
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] "[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
}

proc legalise_changed {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $::placed_before $name]
        && [dict get $::placed_before $name] eq "[join [$inst getLocation] ,]/[[$inst getMaster] getName]"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set failed [catch detailed_placement err]
  foreach inst $held { $inst setPlacementStatus PLACED }
  if {$failed} {
    puts "eco: legalisation with [llength $held] unchanged cells held failed ($err); legalising all cells"
    detailed_placement
  } else {
    puts "eco: [llength $held] unchanged cells held in place during legalisation"
  }
}

# Detailed routing after the ECO. On a small routed test block, routing only
# the nets that an ECO had changed, with the other wires kept, stopped after
# its first pass with DRT-0206 (nets whose pins the new routes did not reach),
# and a second attempt in the same session stalled at the first pass's
# violations. With every signal wire removed beforehand, the block routed
# clean along its kept global routes. So an ECO that changes anything routes
# the whole block again.
proc drop_wire {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return 0 }
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  odb::dbWire_destroy $wire
  $net setDoNotTouch $keep
  return 1
}

proc route_eco {} {
  detailed_route -output_drc $::reports/eco_drc.rpt -output_maze $::build/eco/maze.log \
    -droute_end_iter 10 -drc_report_iter_step 5 -verbose 1
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Lane pins
# ------------------------------------------------------------------------------

# Placement left some launch flops, the toggle flops among them, up to 16 um
# from their pins, with a synthesis buffer and placement's scan-path buffers on
# their outputs, which spread a lane's pins by up to 46 ps at SS. Each flop
# now drives its pin through one BUFx6f beside it, and any other load through
# one BUFx2 beside it. A database already built this way is left as it is.
proc lane_flops {lane} {
  set flops {}
  foreach inst [$::block getInsts] {
    if {[regexp "^transmitter\\.g_lane\\\\?\\\[$lane\\\\?\\\]\\.launch\\." [$inst getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 66} { error "lane $lane has [llength $flops] launch flops, not 66" }
  return $flops
}

proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc port_buffer {flop} {
  foreach load [driven_loads [[$flop findITerm QN] getNet]] {
    if {[string match output* [[$load getInst] getName]]} { return [$load getInst] }
  }
  return NULL
}

proc feedback_gate {flop} {
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "[$flop getName] has no driver on D"
}

# Synthesis buffers between a launch flop and its port buffer
set unbuffered 0
for {set lane 0} {$lane < 4} {incr lane} {
  foreach flop [lane_flops $lane] {
    if {[port_buffer $flop] ne "NULL"} continue
    set output [[$flop findITerm QN] getNet]
    foreach load [driven_loads $output] {
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set next [[$inst findITerm Y] getNet]
      if {[llength [$next getBTerms]]} continue
      set reaches_port 0
      foreach far [driven_loads $next] {
        if {[string match output* [[$far getInst] getName]]} { set reaches_port 1 }
      }
      if {!$reaches_port} continue
      foreach far [driven_loads $next] {
        $far disconnect
        $far connect $output
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $next
      incr unbuffered
    }
    if {[port_buffer $flop] eq "NULL"} { error "[$flop getName] drives no port buffer" }
  }
}
puts "eco: $unbuffered synthesis buffers taken from the lane pins"

# Flops beside their port buffers
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
for {set lane 0} {$lane < 4} {incr lane} {
  foreach flop [lane_flops $lane] {
    set buffer [port_buffer $flop]
    if {[[$buffer getMaster] getName] ne "BUFx6f_ASAP7_75t_L"} {
      $buffer swapMaster [$db findMaster BUFx6f_ASAP7_75t_L]
    }
    lassign [$buffer getLocation] bx by
    lassign [$flop getLocation] fx fy
    set x [expr {$bx - [[$flop getMaster] getWidth] - $site_width}]
    if {abs($fx - $x) + abs($fy - $by) > 4 * $site_width} {
      $flop setLocation $x $by
      $flop setPlacementStatus PLACED
      incr moved
      if {[string match *toggle_flop* [$flop getName]]} {
        set gate [feedback_gate $flop]
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] - $site_width}] $by
        $gate setPlacementStatus PLACED
      }
    }
  }
}
puts "eco: $moved launch flops moved beside their port buffers"

# Other loads behind one buffer beside the flop
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc beside {inst flop} {
  lassign [$flop getLocation] fx fy
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $fx) < 8 * $::site_width + [[$inst getMaster] getWidth] && abs($iy - $fy) < 2 * $::row_height}]
}
set scan_buffers 0
for {set lane 0} {$lane < 4} {incr lane} {
  foreach flop [lane_flops $lane] {
    set output [[$flop findITerm QN] getNet]
    set keep [list [port_buffer $flop]]
    if {[string match *toggle_flop* [$flop getName]]} { lappend keep [feedback_gate $flop] }
    set others {}
    foreach load [driven_loads $output] {
      if {[$load getInst] ni $keep} { lappend others $load }
    }
    if {![llength $others]} continue
    if {[llength $others] == 1} {
      set only [[lindex $others 0] getInst]
      if {[string match BUF* [[$only getMaster] getName]] && [beside $only $flop]} continue
    }
    set name "lane_eco_scan[incr scan_buffers]"
    set scan_net [odb::dbNet_create $block ${name}_net]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
    foreach load $others {
      $load disconnect
      $load connect $scan_net
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $scan_net
    lassign [$flop getLocation] fx fy
    $buffer setLocation [expr {$fx - [[$buffer getMaster] getWidth] - $site_width}] $fy
    $buffer setPlacementStatus PLACED
  }
}
puts "eco: $scan_buffers launch flops given a buffer for their other loads"

# Each lane tap at the centre of its flops
for {set lane 0} {$lane < 4} {incr lane} {
  set x 0
  set y 0
  set flops [lane_flops $lane]
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    incr x $fx
    incr y $fy
  }
  [$block findInst tx_lane_tap$lane] setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}
legalise_changed

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

source flow/session.tcl
source flow/reports.tcl

# Nets that the lane ECO changed lose their stale wires before extraction
set lane_touched [touched_nets $before]
foreach net $lane_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $lane_touched] nets changed by the lane ECO"

# The kit has one set of extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/eco/route.spef
read_spef -corner slow $build/eco/route.spef
read_spef -corner fast $build/eco/route.spef
stage_reports route

# An ECO with nothing to mend keeps the routed database as it is
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
if {![llength $lane_touched] && $setup_worst >= 0 && $hold_worst >= 0} {
  puts "eco: lane pins unchanged, worst setup slack $setup_worst ps, worst hold slack $hold_worst ps: nothing to repair"
  global_route -end_incremental
} else {
  # Rebuffering reads the global routes of nets that the ECO has changed and
  # stops (RSZ-0074) on a routed database, so setup repair here only sizes,
  # swaps pins and changes threshold voltage
  repair_timing -setup -setup_margin 2 -repair_tns 100 -sequence "sizeup,swap,vt_swap"
  repair_timing -hold -hold_margin 4 -max_buffer_percent 5
  legalise_changed
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  set touched [touched_nets $before]
  set dropped 0
  foreach net [$block getNets] { incr dropped [drop_wire $net] }
  puts "eco: [llength $touched] nets changed; all $dropped signal wires go and the block is routed again"

  route_eco

  # Antennas on the nets routed again
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 10
    route_eco
  }
}
check_antennas -report_file $reports/eco_antennas.txt

write_db $build/eco/8_eco.odb

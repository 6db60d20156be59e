# ==============================================================================
# eco.tcl : electrical and timing ECO on the routed txseg
# ==============================================================================

set build $::env(BUILD)
read_db $build/route/8_route.odb
set_thread_count $::env(NUM_CORES)
source flow/session.tcl
source flow/reports.tcl

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports $build/eco

proc step_time {name} {
  global step_start
  set now [clock milliseconds]
  if {[info exists step_start]} {
    puts [format "eco: %-24s %6.1f min" $name [expr {($now - $step_start) / 60000.0}]]
  }
  set step_start $now
}
step_time start

# ------------------------------------------------------------------------------
# Held cells and nets
# ------------------------------------------------------------------------------

# Repair leaves the clock trees alone: clock nets are held, and so are the
# clock drivers and clocked cells during setup repair. They can't be held
# throughout, since buffering a net stops (RSZ-3006) where one of its loads
# is held.
set held_nets {}
set clocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} { dict set clocked [$inst getName] $inst }
  }
}
puts "eco: [llength $held_nets] clock nets held, [dict size $clocked] clock and clocked cells"

proc hold_clocked {on} {
  dict for {name inst} $::clocked { $inst setDoNotTouch $on }
}

# Clock-pin slew, read again after repair
proc clock_pin_slews {} {
  set slews [dict create]
  foreach pin [get_pins -quiet */CLK] {
    dict set slews [get_full_name $pin] [get_property $pin slew_max]
  }
  return $slews
}

# Each net's pins, with their cells' place, orientation and master, to find
# the nets that repair and legalisation touch
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_signature $net]
}

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] "[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The routed database's parasitics come from a session of its own
# (eco_extract.tcl), with the cut layers' resistance set as in extract.tcl
source flow/extract.tcl
foreach corner $::flow_corners {
  read_spef -corner $corner $build/eco/route.spef
}
step_time "parasitics read"
stage_reports route
set slews_before [clock_pin_slews]
step_time "reports before repair"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental

# Sign-off read 323.6 ps of slew against the 320 ps limit at SS on a signal
# pin of the last build, so slew and capacitance are repaired to 10% inside
# their limits
repair_design -slew_margin 10 -cap_margin 10
step_time "electrical repair"

# Sign-off's own extraction read an input-port path about 2 ps worse than
# this one, so setup is repaired to 5 ps. Rebuffering stops with RSZ-0074 on
# a routed database, so setup repair only sizes, swaps pins and threshold
# voltage.
hold_clocked 1
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence "sizeup,swap,vt_swap"
hold_clocked 0
repair_timing -hold -hold_margin 4 -max_buffer_percent 5
restore_launch_flops
step_time "timing repair"

# Clocked cells that repair resized
set resized {}
dict for {name inst} $clocked {
  if {[dict get $placed_before $name] ne "[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"} {
    lappend resized $name
  }
}
set rise 0.0
set worst_pin none
dict for {pin slew} [clock_pin_slews] {
  if {[dict exists $slews_before $pin] && $slew - [dict get $slews_before $pin] > $rise} {
    set rise [expr {$slew - [dict get $slews_before $pin]}]
    set worst_pin $pin
  }
}
puts "eco: [llength $resized] clocked cells resized ([join $resized {, }]); largest rise of slew on [dict size $slews_before] clock pins [format %.2f $rise] ps at $worst_pin"

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_repair_electrical.txt
puts "eco: after repair, before routing: worst setup slack [format %.1f [worst_slack -max]] ps, worst hold slack [format %.1f [worst_slack -min]] ps"

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move and
# few nets lose their wires
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $placed_before $name]
      && [dict get $placed_before $name] eq "[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]
      || [dict get $placed_before $name] ne "[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"} {
    lappend changed $inst
  }
}
set changed_cells [llength $changed]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

proc drop_wire {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return 0 }
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  odb::dbWire_destroy $wire
  return 1
}

# Nets whose pins, or whose cells' place or master, changed lose their wires
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  lappend touched $net
  drop_wire $net
}

# A pin beside a new cell can lose the access point that its kept wire
# lands on. The router then stops in its third pass, with DRT-1231 (eco-01,
# a scan input) or DRT-0206 (signoff-04, the hclk root net), and starts
# again. The nets of every cell within two sites of a changed one, clock
# nets too, lose their wires as well.
set reach [expr {2 * [[lindex [$block getRows] 0] getSpacing]}]
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1
        || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[drop_wire $net]} {
        lappend touched $net
        incr neighbours
      }
    }
  }
}
puts "eco: $changed_cells cells added, moved or resized, [llength $touched] nets to route again ($neighbours beside them)"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
step_time "legalisation and global route"

proc route_eco {} {
  detailed_route -output_drc $::reports/eco_drc.rpt -output_maze $::build/eco/maze.log \
    -droute_end_iter 10 -drc_report_iter_step 5 -verbose 1
}

# A net that keeps its wire is left alone in the router's first three
# passes, and is checked only once a later pass reroutes part of it. A kept
# wire that misses a moved pin then stops the run with DRT-0206, which is why
# every net whose pins, cells' place or master changed has lost its wire
# above. A kept pin that lost its access point among new neighbours stops the
# run with DRT-1231, which names the pin: those nets lose their wires and
# routing runs once more.
# If it still fails, every signal wire goes and the whole block is routed
# along its global routes.
if {[llength $touched] == 0} {
  puts "eco: repair changed nothing, so nothing is routed"
} else {
  set route_path incremental
  utl::teeStringBegin
  set failed [catch route_eco message]
  set log [utl::teeStringEnd]
  if {$failed} {
    puts "eco: incremental routing stopped: $message"
    set retouched 0
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL"} { incr retouched [drop_wire [$iterm getNet]] }
    }
    if {$retouched} {
      puts "eco: $retouched more nets lose their wires and are routed again"
      set route_path "incremental, second pass"
      set failed [catch route_eco message]
    }
  }
  if {$failed} {
    puts "eco: incremental routing failed ($message); all signal wires go"
    set route_path "whole block"
    set dropped 0
    foreach net [$block getNets] { incr dropped [drop_wire $net] }
    puts "eco: $dropped signal wires removed"
    route_eco
  }
  puts "eco: routing path taken: $route_path, [drt::detailed_route_num_drvs] violations left"
  step_time "detailed route"

  # Antennas on the nets routed again
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 10
    route_eco
  }
}
check_antennas -report_file $reports/eco_antennas.txt
step_time antennas

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

foreach net $held_nets { $net setDoNotTouch 0 }
write_db $build/eco/8_eco.odb

extract_to_spef $build/eco/8_eco.spef
foreach corner $::flow_corners {
  read_spef -corner $corner $build/eco/8_eco.spef
}
stage_reports eco
puts "eco: routed and extracted: worst setup slack [format %.1f [worst_slack -max]] ps, worst hold slack [format %.1f [worst_slack -min]] ps"
report_check_types -max_slew -max_capacitance -max_fanout -violators
step_time "extraction and reports"

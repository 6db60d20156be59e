# ==============================================================================
# check_floorplan.tcl : placed txseg against its floorplan and scan targets
# ==============================================================================

set build $::env(BUILD)
read_db $build/place/5_place.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures 0

proc um {value} { return [expr {$value / double($::dbu)}] }

proc judge {name passed detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr ::failures }
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set aspect [expr {$core_h / $core_w}]
lassign $::env(CORE_SIZE) frozen_w frozen_h
judge outline [expr {abs($core_w - $frozen_w) < 0.001 && abs($core_h - $frozen_h) < 0.001}] \
  [format "core %.3f x %.3f um (frozen %.3f x %.3f um)" $core_w $core_h $frozen_w $frozen_h]
judge aspect [expr {abs($aspect - $::env(CORE_ASPECT_RATIO)) < 0.01}] \
  [format "core %.3f x %.3f um, height over width %.3f" $core_w $core_h $aspect]

# Starting utilization, from the synthesized netlist against this core
set synth [odb::dbDatabase_create]
odb::read_db $synth $build/synth/1_synth.odb
set start_area 0.0
foreach inst [[[$synth getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start [expr {100.0 * $start_area / ($core_w * $core_h)}]
judge utilization [expr {abs($start - $::env(CORE_UTILIZATION)) < 0.5}] \
  [format "%.2f%% at the start (setting %s%%)" $start $::env(CORE_UTILIZATION)]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "     %-22s %.2f%% after placement" "" [expr {100.0 * $placed_area / ($core_w * $core_h)}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set orientation [dict create fakeram7_256x256 MY fakeram_256x128 MY fakeram7_256x32 R0 \
  fakeram_256x64 R0 fakeregfile_128x64 R0]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
judge macro_count [expr {[llength $macros] == 9}] "[llength $macros] macros"

set gap_min [expr {round($::env(MACRO_GAP_MIN) * $dbu)}]
set grid_step [expr {round(2.16 * $dbu)}]

# Macro origins lie on a 2.16 um grid, so abutting macros and macros flush
# with an edge may leave a sliver under one grid step, which a placement
# blockage must cover
proc gap_ok {gap} { return [expr {$gap == 0 || $gap >= $::gap_min || ($gap > 0 && $gap < $::grid_step)}] }
proc covered {x0 y0 x1 y1} {
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} { return 1 }
  }
  return 0
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set wanted [dict get $orientation [[$inst getMaster] getName]]
  judge orientation [expr {[$inst getOrient] eq $wanted}] "$name [$inst getOrient] (wanted $wanted)"
  judge fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$inst getPlacementStatus]"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  judge inside $inside $name
  set edges [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                  [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
  set bad {}
  foreach edge $edges { if {![gap_ok $edge]} { lappend bad [um $edge] } }
  set top [lindex $edges 3]
  if {$top > 0 && $top < $grid_step && ![covered [$box xMin] [$box yMax] [$box xMax] [$core yMax]]} {
    lappend bad "sliver of [um $top] um above, not blocked"
  }
  judge edge_gaps [expr {![llength $bad]}] "$name to the core edges [lmap edge $edges {um $edge}]"
}

# Two macros that face each other across a gap, side by side or one above the other
set clashes {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
    set gap_y [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
    set names "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    if {$gap_x < 0 && $gap_y < 0} { lappend clashes "$names overlap" }
    if {$gap_y < 0 && ![gap_ok $gap_x]} { lappend clashes "$names [um $gap_x] um apart" }
    if {$gap_x < 0 && ![gap_ok $gap_y]} { lappend clashes "$names [um $gap_y] um apart" }
    if {$gap_x < 0 && $gap_y > 0 && $gap_y < $grid_step &&
        ![covered [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
                  [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]} {
      lappend clashes "$names leave a sliver with no blockage"
    }
  }
}
judge macro_gaps [expr {![llength $clashes]}] "[llength $clashes] pairs overlap or stand under $::env(MACRO_GAP_MIN) um apart [lrange $clashes 0 2]"

# Keep-out around each macro, as the rows were cut
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - round(2.0 * $dbu) && [$box xMin] < [$keep xMax] + round(2.0 * $dbu) &&
        [$box yMax] > [$keep yMin] - round(1.08 * $dbu) && [$box yMin] < [$keep yMax] + round(1.08 * $dbu)} {
      lappend intruders [$inst getName]
    }
  }
}
judge keep_out [expr {![llength $intruders]}] "[llength $intruders] cells in a macro keep-out [lrange $intruders 0 4]"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set die [$block getDieArea]
proc side_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
proc layer_of {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

set sides {
  west  {^(rdreq_|rdrsp_)}
  north {^(desc_|ack_|cpl_|h|clk_core$|rst_core_n$)}
  east  {^(tx_|slot_sync$)}
  south {^(scan_|test_mode$)}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {side pattern} $sides {
    if {[regexp $pattern $name]} { set wanted $side; break }
  }
  if {![llength [$bterm getBPins]] || [side_of $bterm] ne $wanted} { lappend misplaced $name }
}
judge pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"

# Response data on M6, over the payload SRAMs
set payload_low [expr {1 << 62}]
set payload_high 0
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeram7_256x256"} {
    set payload_low  [expr {min($payload_low, [[$macro getBBox] yMin])}]
    set payload_high [expr {max($payload_high, [[$macro getBBox] yMax])}]
  }
}
set stray {}
foreach bterm [$block getBTerms] {
  if {![string match rdrsp_data* [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[layer_of $bterm] ne "M6" || [$box yMin] < $payload_low || [$box yMax] > $payload_high} { lappend stray [$bterm getName] }
}
judge response_pins [expr {![llength $stray]}] "[llength $stray] rdrsp_data pins off M6 or off the payload SRAMs"

# Each lane's pins face its staging file, with tx_fclk in the middle
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeregfile_128x64"} {
    set staging([lindex [regexp -all -inline {\d+} [$macro getName]] end]) [$macro getBBox]
  }
}
for {set lane 0} {$lane < 4} {incr lane} {
  set group {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^(tx_data${lane}\\\[|tx_valid\\\[${lane}\\\]|tx_fclk\\\[${lane}\\\])" [$bterm getName]]} {
      lappend group [list [[[lindex [$bterm getBPins] 0] getBBox] yMin] [$bterm getName]]
    }
  }
  set group [lsort -integer -index 0 $group]
  set low  [lindex $group 0 0]
  set high [lindex $group end 0]
  set faces [expr {[llength $group] == 66 && $low >= [$staging($lane) yMin] && $high <= [$staging($lane) yMax]}]
  judge lane_pins $faces [format "lane %d, 66 pins at y %.2f .. %.2f, staging %.2f .. %.2f" $lane [um $low] [um $high] \
    [um [$staging($lane) yMin]] [um [$staging($lane) yMax]]]
  set position [lsearch -exact -index 1 $group "tx_fclk\[$lane\]"]
  judge forwarded_clock [expr {abs($position - 32.5) <= 1}] "tx_fclk\[$lane\] is pin $position of the group"
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
judge top_layer_setting [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" && [$box getTechVia] ne "NULL"} { set layer [[$box getTechVia] getTopLayer] }
      if {$layer eq "NULL"} { set layer [[$box getBlockVia] getTopLayer] }
      if {[$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
    }
  }
}
judge layers [expr {![llength $high]}] "[llength [lsort -unique $high]] pins or supply wires above $::env(MAX_ROUTING_LAYER)"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# The port or register behind a pin, through repeaters and, for clocks, gates
proc behind {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    if {[set driver [driver_of $net]] eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [expr {[string match SDFH* $master] ? $inst : ""}]
    }
  }
  return ""
}

# Scan inputs and scan_out ports ahead of a net, through repeaters
proc ahead {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_repeater $inst] || [string match scan_out_gate* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set loose 0
foreach flop $flops {
  if {[behind [$flop findITerm SE]] ne "scan_en"} { incr loose }
}
judge scan_enable [expr {!$loose}] "$loose of [llength $flops] scan flops off scan_en"

set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set stitched [dict create]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set next [ahead [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set order {}
  while {[llength $next] == 1 && [string match _* $next] && ![dict exists $stitched $next]} {
    dict set stitched $next $chain
    lappend order $next
    set next [ahead [[$next findITerm QN] getNet]]
  }
  set ends [expr {[llength $next] == 1 && [lindex $next 0] eq "scan_out\[$chain\]"}]
  set clocks [lsort -unique [lmap flop $order {behind [$flop findITerm CLK]}]]
  set first_stage 0
  if {[llength $order]} {
    set last [lindex $order end]
    set source [behind [$last findITerm D]]
    set first_stage [expr {$source in {rst_core_n hresetn tx_rst_n} ||
      ([string match _* $source] && [behind [$source findITerm CLK]] ne [behind [$last findITerm CLK]])}]
  }
  judge chain_$chain [expr {$ends && $clocks eq [list [lindex $chain_clocks $chain]] && !$first_stage}] \
    "[llength $order] flops on $clocks, ends at scan_out: $ends, last on a synchronizer's first stage: $first_stage"
  dict lappend lengths [lindex $chain_clocks $chain] [llength $order]
}
judge chains_cover [expr {[dict size $stitched] == [llength $flops]}] "[dict size $stitched] of [llength $flops] scan flops on a chain"
dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  judge balance [expr {$spread <= 1}] "$clock chains of $counts flops"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]

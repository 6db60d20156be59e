# ==============================================================================
# cell_area.tcl : threshold mix, utilization and outline of txseg
# ==============================================================================

foreach name {TIMING_ODB TIMING_SYNTH_ODB TIMING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach file [list $::env(TIMING_ODB) $::env(TIMING_SYNTH_ODB)] {
  if {![file readable $file]} { error "cannot read $file" }
}

# A target may be tightened for a test, never loosened
proc target {name limit} {
  set variable TARGET_[string toupper $name]
  if {![info exists ::env($variable)]} { return $limit }
  set value $::env($variable)
  if {![string is double -strict $value] || $value > $limit} {
    error "$variable = $value: a number no larger than $limit is needed"
  }
  return $value
}

set slvt_limit   [target slvt_pct 28.0]
set aspect       1.6
set utilization  52.0

# The outline is compared once it is frozen, as width and height of the die in um
set outline [expr {[info exists ::env(TIMING_OUTLINE_UM)] ? $::env(TIMING_OUTLINE_UM) : ""}]
if {[llength $outline] ni {0 2} || ![string is list $outline]} { error "TIMING_OUTLINE_UM needs a width and a height" }

read_db $::env(TIMING_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc area_of {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# ------------------------------------------------------------------------------
# Cells by threshold flavour
# ------------------------------------------------------------------------------

# Taps, fillers and end caps carry no logic and are counted apart
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
              ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set count [dict create L 0 SL 0 R 0 SRAM 0 other 0]
set flavour_area [dict create L 0.0 SL 0.0 R 0.0 SRAM 0.0 other 0.0]
set physical_count 0
set filler_area 0.0
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_of $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    set filler_area [expr {$filler_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getType] in $physical} {
    incr physical_count
    continue
  }
  set flavour other
  regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [$master getName] -> flavour
  dict incr count $flavour
  dict set flavour_area $flavour [expr {[dict get $flavour_area $flavour] + $area}]
}
set logic [tcl::mathop::+ {*}[dict values $count]]
if {!$logic} { error "no standard cells in [$block getName]" }
set slvt_share [expr {100.0 * [dict get $count SL] / $logic}]
set slvt_area_share [expr {100.0 * [dict get $flavour_area SL] / [tcl::mathop::+ {*}[dict values $flavour_area]]}]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [expr {[$die dx] / double($dbu)}]
set die_height  [expr {[$die dy] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area   [expr {$core_width * $core_height}]
set placed      [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The starting figure is the synthesized netlist, macros included, on this core
set synth [odb::dbDatabase_create]
odb::read_db $synth $::env(TIMING_SYNTH_ODB)
set start_area 0.0
foreach inst [[[$synth getChip] getBlock] getInsts] {
  set start_area [expr {$start_area + [area_of [$inst getMaster]]}]
}
set start [expr {100.0 * $start_area / $core_area}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

file mkdir $::env(TIMING_OUT)
set report [open [file join $::env(TIMING_OUT) cell_area.txt] w]
proc emit {line} {
  set line [string trimright $line]
  puts $line
  puts $::report $line
}
set failures {}
proc judge {passed text} {
  if {!$passed} { lappend ::failures $text }
  return [expr {$passed ? "PASS" : "FAIL"}]
}

emit "design      [file normalize $::env(TIMING_ODB)]"
emit "netlist     [file normalize $::env(TIMING_SYNTH_ODB)]"
emit ""
emit "The standard cells by threshold flavour are listed below. Taps, fillers and"
emit "end caps ($physical_count) are left out of the count."
emit ""
emit [format "%-8s %8s %8s %12s" Flavour Cells Share "Area (um2)"]
foreach {flavour name} {L LVT SL SLVT R RVT SRAM SRAM other other} {
  if {$flavour in {R SRAM other} && ![dict get $count $flavour]} continue
  emit [format "%-8s %8d %7.2f%% %12.1f" $name [dict get $count $flavour] \
    [expr {100.0 * [dict get $count $flavour] / $logic}] [dict get $flavour_area $flavour]]
}
emit [format "%-8s %8d" total $logic]
emit ""
emit "The figures against their targets are given below."
emit ""
emit [format "%-24s %14s %18s  %s" Figure Measured Target Result]
emit [format "%-24s %13.2f%% %18s  %s" "SLVT share of cells" $slvt_share "at most [format %g $slvt_limit]%" \
  [judge [expr {$slvt_share <= $slvt_limit}] [format "SLVT share %.2f%% over %g%%" $slvt_share $slvt_limit]]]
emit [format "%-24s %13.2f%% %18s  %s" "SLVT share of cell area" $slvt_area_share "" ""]
emit [format "%-24s %13.2f%% %18s  %s" "utilization at start" $start "[format %g $utilization]% +/-0.5" \
  [judge [expr {abs($start - $utilization) <= 0.5}] [format "starting utilization %.2f%%, not %g%%" $start $utilization]]]
emit [format "%-24s %13.2f%% %18s  %s" "utilization now" $placed "" ""]
emit [format "%-24s %14.3f %18s  %s" "core height to width" [expr {$core_height / $core_width}] "$aspect +/-0.01" \
  [judge [expr {abs($core_height / $core_width - $aspect) <= 0.01}] [format "core %.3f x %.3f um is not %.1f:1" $core_width $core_height $aspect]]]
emit [format "%-24s %14.3f %18s  %s" "die width (um)" $die_width [lindex $outline 0] ""]
emit [format "%-24s %14.3f %18s  %s" "die height (um)" $die_height [lindex $outline 1] ""]
emit [format "%-24s %14.3f %18s  %s" "die height to width" [expr {$die_height / $die_width}] "above 1" \
  [judge [expr {$die_height > $die_width}] "die is not taller than wide"]]
emit [format "%-24s %14.1f %18s  %s" "die area (um2)" [expr {$die_width * $die_height}] "" ""]
emit [format "%-24s %14.1f %18s  %s" "core area (um2)" $core_area "" ""]
emit [format "%-24s %14d %18d  %s" "macros" $macros 9 [judge [expr {$macros == 9}] "$macros macros, not 9"]]
if {[llength $outline]} {
  lassign $outline width height
  emit [format "%-24s %14s %18s  %s" "frozen outline" [format "%.3f x %.3f" $die_width $die_height] [format "%.3f x %.3f" $width $height] \
    [judge [expr {abs($die_width - $width) < 0.001 && abs($die_height - $height) < 0.001}] \
      [format "die %.3f x %.3f um, frozen outline %.3f x %.3f um" $die_width $die_height $width $height]]]
} else {
  emit "No frozen outline was given, so the die is held to its shape only."
}
emit ""
foreach text $failures { emit "MISS  $text" }
emit [expr {[llength $failures] ? "CELL AREA FAILED ([llength $failures])" : "CELL AREA PASSED"}]
close $report
exit [expr {[llength $failures] ? 1 : 0}]

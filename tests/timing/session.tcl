# ==============================================================================
# session.tcl : one corner of txseg for the timing reports
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {TIMING_CORNER TIMING_ODB TIMING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set corner $::env(TIMING_CORNER)
set libraries [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
if {![info exists ::env($libraries)] || ![llength $::env($libraries)]} { error "$libraries is not set" }
set odb  $::env(TIMING_ODB)
set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : ""}]
foreach file [list $odb {*}$::env($libraries) {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} { error "cannot read $file" }
}
set kinds [lsort -unique [regexp -all -inline {_(?:SS|FF|TT)_} $::env($libraries)]]
if {$kinds ne [dict get {slow _SS_ fast _FF_} $corner]} { error "$libraries holds the corners $kinds" }
file mkdir $::env(TIMING_OUT)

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

# ------------------------------------------------------------------------------
# Design and one corner
# ------------------------------------------------------------------------------

# Only this corner's libraries are read, because a forwarded clock's latency
# mixes corners when two are loaded.
read_db $odb
foreach lib $::env($libraries) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF read"
}

# The SDC picks the register nearest the clock's mean arrival as the port
# budgets' reference when it is read, so it is read after the parasitics,
# as sign-off reads it
set ::clock_tree_built 1
read_sdc constraints/txseg_func.sdc
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# ------------------------------------------------------------------------------
# Report helpers
# ------------------------------------------------------------------------------

proc ps {seconds} { return [sta::time_sta_ui $seconds] }

proc report_open {name} {
  set ::report [open [file join $::env(TIMING_OUT) ${name}_$::corner.txt] w]
  set ::failures {}
  emit "design      [file normalize $::odb]"
  emit "corner      $::corner ([llength $::env($::libraries)] Liberty files, [string trim $::kinds _])"
  emit "parasitics  $::parasitics"
  emit ""
}

proc emit {line} {
  set line [string trimright $line]
  puts $line
  puts $::report $line
}

proc miss {text} {
  lappend ::failures $text
}

# Last line of the report: the verdict, with every miss above it
proc report_close {title} {
  emit ""
  foreach text $::failures { emit "MISS  $text" }
  set verdict [expr {[llength $::failures] ? "$title FAILED ($::corner, [llength $::failures])" : "$title PASSED ($::corner)"}]
  emit $verdict
  close $::report
  exit [expr {[llength $::failures] ? 1 : 0}]
}

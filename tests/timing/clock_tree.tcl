# ==============================================================================
# clock_tree.tcl : skew and insertion delay of each clock domain
# ==============================================================================

source [file join [file dirname [info script]] session.tcl]

set domains         {clk_core tx_clk hclk}
set skew_limit      [target skew_ps 80.0]
set insertion_limit [target insertion_ps 350.0]

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Clock gates are left out, since they are no sinks of the tree
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set gates [llength [get_cells -quiet -filter "ref_name =~ ICG*" *]]

# The register files' write clocks carry no launch arc, so all_registers
# misses them. Every macro clock pin is taken by name.
set macro_pins 0
foreach inst [get_cells -filter "ref_name =~ fake*" *] {
  foreach port {clk wclk rclk} {
    set pin [$inst find_pin $port]
    if {$pin eq "NULL"} continue
    dict set sinks [get_full_name $pin] $pin
    incr macro_pins
  }
}
if {!$macro_pins} { error "no macro clock pins found" }

# The edge that clocks a cell, from its launch arc or else its setup check
proc active_edge {pin} {
  set cell [[$pin instance] liberty_cell]
  set key "[$cell name]/[$pin port_name]"
  if {![info exists ::edges($key)]} {
    set ::edges($key) ""
    foreach role {"Reg Clk to Q" setup} {
      foreach set [$cell timing_arc_sets] {
        if {[[$set from] name] eq [$pin port_name] && [$set role] eq $role} {
          set ::edges($key) [[lindex [$set timing_arcs] 0] from_edge_name]
          break
        }
      }
      if {$::edges($key) ne ""} break
    }
  }
  return $::edges($key)
}

# ------------------------------------------------------------------------------
# Clock arrival at each sink
# ------------------------------------------------------------------------------

# Insertion is the late arrival of the active edge less the time of the clock
# edge that causes it, so an inverted branch counts from the falling edge.
set insertion [dict create]
set unclocked {}
dict for {name pin} $sinks {
  set edge [active_edge $pin]
  if {$edge eq ""} { error "no clocking edge for $name" }
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  set clocked 0
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) (.*)$} [$path tag] -> clock mark rest]} {
      error "path tag at $name not understood: [$path tag]"
    }
    if {[string match "(clock ideal)*" $rest]} { error "$clock is ideal at $name" }
    if {![string match "(clock prop)*" $rest]} continue
    set time [expr {[ps [$path arrival]] - [ps [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]]}]
    if {![dict exists $insertion $clock $name] || $time > [dict get $insertion $clock $name]} {
      dict set insertion $clock $name $time
    }
    set clocked 1
  }
  $paths finish
  if {!$clocked} { lappend unclocked $name }
}

# ------------------------------------------------------------------------------
# Worst skew between timed pairs
# ------------------------------------------------------------------------------

# report_clock_skew -clocks fails in this release on an unset variable, so
# every clock is reported and each domain is read from its own section.
# Clock uncertainty is taken out of the figure, since it is no skew.
proc timed_skew {check} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 2
  set text [sta::redirect_string_end]
  set skew [dict create]
  set clock ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      set uncertainty 0.0
    } elseif {[regexp {^\s*-?[0-9.]+ (source|target) latency (\S+) [v^]$} $line -> which pin]} {
      set pins($which) $pin
    } elseif {[regexp {^\s*(-?[0-9.]+) clock uncertainty$} $line -> value]} {
      set uncertainty $value
    } elseif {[regexp "^\\s*(-?\[0-9.\]+) $check skew\$" $line -> value]} {
      dict set skew $clock [list [expr {$value - $uncertainty}] $pins(source) $pins(target)]
    } elseif {![regexp {^(\s*-?[0-9.]+ CRPR|-+|No launch/capture paths found\.|)$} $line]} {
      error "report_clock_skew line not understood: '$line'"
    }
  }
  return $skew
}
set timed(setup) [timed_skew setup]
set timed(hold)  [timed_skew hold]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_open clock_tree
emit [format "sinks       %d register and %d macro clock pins, %d clock gates left out" \
  [expr {[dict size $sinks] - $macro_pins}] $macro_pins $gates]
emit [format "targets     skew %g ps, insertion %g ps" $skew_limit $insertion_limit]
emit ""
emit "Insertion is the late clock arrival at each pin, and skew is its spread over"
emit "the domain. Both are judged."
emit ""
emit [format "%-9s %6s %10s %10s %10s %10s  %s" Domain Pins "Min (ps)" "Mean (ps)" "Max (ps)" "Skew (ps)" Result]

set worst {}
foreach clock $domains {
  if {![dict exists $insertion $clock]} {
    miss "$clock reaches no register or macro clock pin"
    continue
  }
  set times [lsort -real -stride 2 -index 1 [dict get $insertion $clock]]
  set values [dict values $times]
  set low  [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  set result PASS
  if {$high > $insertion_limit} {
    miss [format "%s insertion %.1f ps over %g ps at %s" $clock $high $insertion_limit [lindex $times end-1]]
    set result FAIL
  }
  if {$skew > $skew_limit} {
    miss [format "%s skew %.1f ps over %g ps" $clock $skew $skew_limit]
    set result FAIL
  }
  emit [format "%-9s %6d %10.1f %10.1f %10.1f %10.1f  %s" $clock [llength $values] $low $mean $high $skew $result]
  lappend worst $clock [lrange $times 0 5] [lrange $times end-5 end]
}

emit ""
emit "The earliest and latest pins of each domain are listed below."
emit ""
emit [format "%-9s %-6s %10s  %s" Domain Order "Time (ps)" Pin]
foreach {clock early late} $worst {
  foreach {name time} $early { emit [format "%-9s %-6s %10.1f  %s" $clock early $time $name] }
  for {set index [expr {[llength $late] - 2}]} {$index >= 0} {incr index -2} {
    emit [format "%-9s %-6s %10.1f  %s" $clock late [lindex $late $index+1] [lindex $late $index]]
  }
}

emit ""
emit "report_clock_skew gives the worst timed pairs below, less uncertainty, for"
emit "information. Its pairs include the clock gating checks, whose gate pins sit"
emit "above the leaves by design."
emit ""
emit [format "%-9s %-5s %10s  %s" Domain Check "Skew (ps)" "Launch and capture pins"]
foreach clock $domains {
  foreach check {setup hold} {
    if {![dict exists $timed($check) $clock]} {
      miss "report_clock_skew -$check gave no figure for $clock"
      continue
    }
    lassign [dict get $timed($check) $clock] value source capture
    emit [format "%-9s %-5s %10.1f  %s" $clock $check $value $source]
    emit [format "%-9s %-5s %10s  %s" "" "" "" $capture]
  }
}

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

dict for {clock pins} $insertion {
  if {$clock ni $domains} { miss "[dict size $pins] sinks on clock $clock, which is no domain of the block" }
}
if {[llength $unclocked]} {
  miss "[llength $unclocked] clock pins reached by no clock: [lrange $unclocked 0 4]"
}
report_close "CLOCK TREE"

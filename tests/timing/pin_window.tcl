# ==============================================================================
# pin_window.tcl : lane pin window against each forwarded clock
# ==============================================================================

source [file join [file dirname [info script]] session.tcl]

set window_limit    [target window_ps 30.0]
set lane_skew_limit [target lane_skew_ps 120.0]

# Late and early arrival at a port, per transition, of the paths whose clock
# edge matches: {rise {max T min T} fall {...}}, and the launching pins
proc port_arrivals {port clock mark} {
  set pin [sta::find_pin $port]
  if {$pin eq "NULL"} { error "no port $port" }
  set vertex [lindex [$pin vertices] 0]
  set edge_time [ps [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]]
  set found [dict create]
  set starts {}
  foreach transition {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> tag_clock tag_mark]} {
          error "path tag at $port not understood: [$path tag]"
        }
        if {$tag_clock ne $clock || $tag_mark ne $mark} continue
        set time [expr {[ps [$path arrival]] - $edge_time}]
        if {[dict exists $found $transition $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $transition $side]]
        }
        dict set found $transition $side $time
        lappend starts [get_full_name [[$path start_path] pin]]
      }
      $paths finish
    }
  }
  return [list $found [lsort -unique $starts]]
}

# ------------------------------------------------------------------------------
# Forwarded clocks
# ------------------------------------------------------------------------------

# Each edge of tx_fclk<k> is its generated clock's propagated latency at the
# port, which runs from a tx_clk rising edge through the toggle flop. The
# falling edge counts from the tx_clk edge half a tx_fclk period later.
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [port_arrivals "tx_fclk\[$lane\]" tx_fclk$lane ^] rising
  lassign [port_arrivals "tx_fclk\[$lane\]" tx_fclk$lane v] falling
  foreach {edge found transition} [list rise $rising rise fall $falling fall] {
    foreach side {max min} {
      if {![dict exists $found $transition $side]} { error "tx_fclk\[$lane\] has no $side arrival of its $edge edge" }
      set fclk($lane,$edge,$side) [dict get $found $transition $side]
    }
  }
}

# ------------------------------------------------------------------------------
# Data and valid pins
# ------------------------------------------------------------------------------

# Offset: data arrival, rise or fall, less the tx_fclk arrival of the edge
# that the same tx_clk edge launches, both late and again both early
set unmatched {}
for {set lane 0} {$lane < 4} {incr lane} {
  set ports {}
  for {set bit 0} {$bit < 64} {incr bit} { lappend ports "tx_data$lane\[$bit\]" }
  lappend ports "tx_valid\[$lane\]"
  set pin_count($lane) [llength $ports]
  set low($lane)  {inf {}}
  set high($lane) {-inf {}}
  foreach port $ports {
    lassign [port_arrivals $port tx_clk ^] found starts
    foreach start $starts {
      if {![regexp "^transmitter\\.g_lane\\\\?\\\[$lane\\\\?\\\]\\.launch\\." $start]} {
        lappend unmatched "$port from $start"
      }
    }
    set start [lindex $starts 0]
    foreach transition {rise fall} {
      foreach side {max min} {
        if {![dict exists $found $transition $side]} { error "$port has no $side $transition arrival from a tx_clk rising edge" }
        foreach edge {rise fall} {
          set offset [expr {[dict get $found $transition $side] - $fclk($lane,$edge,$side)}]
          set where [list $port $transition $edge $side $start]
          if {$offset < [lindex $low($lane) 0]}  { set low($lane)  [list $offset $where] }
          if {$offset > [lindex $high($lane) 0]} { set high($lane) [list $offset $where] }
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_open pin_window
emit [format "targets     offset within +/-%g ps, lane-to-lane tx_fclk skew %g ps" $window_limit $lane_skew_limit]
emit ""
emit "Method: the timer's arrival paths at each port (Vertex path_iterator). Data"
emit "and valid count from the tx_clk rising edge that launches them. Each tx_fclk"
emit "edge is the generated clock's propagated latency at its port, counted from"
emit "the same tx_clk edge. Offsets are taken late against late and early against"
emit "early, for rising and falling data on both tx_fclk edges."
emit ""
emit "The forwarded clock arrivals at the ports are listed below."
emit ""
emit [format "%-4s %14s %14s %14s %14s" Lane "Rise late" "Rise early" "Fall late" "Fall early"]
for {set lane 0} {$lane < 4} {incr lane} {
  emit [format "%-4d %11.1f ps %11.1f ps %11.1f ps %11.1f ps" $lane $fclk($lane,rise,max) $fclk($lane,rise,min) \
    $fclk($lane,fall,max) $fclk($lane,fall,min)]
}
emit ""
emit "The offsets of each lane's data and valid pins are listed below."
emit ""
emit [format "%-4s %4s %10s %10s %10s  %-6s  %s" Lane Pins "Min (ps)" "Max (ps)" "Spread" Result "Worst pin (data edge, tx_fclk edge, derate, launch)"]
for {set lane 0} {$lane < 4} {incr lane} {
  lassign $low($lane) minimum low_where
  lassign $high($lane) maximum high_where
  set worst [expr {abs($minimum) > abs($maximum) ? $low_where : $high_where}]
  set result PASS
  foreach {offset where} [list $minimum $low_where $maximum $high_where] {
    if {abs($offset) > $window_limit} {
      lassign $where port transition edge side
      miss [format "lane %d: %s %s on tx_fclk %s (%s) at %+.1f ps, outside +/-%g ps" $lane $port $transition $edge [dict get {max late min early} $side] $offset $window_limit]
      set result FAIL
    }
  }
  lassign $worst port transition edge side start
  emit [format "%-4d %4d %+10.1f %+10.1f %10.1f  %-6s  %s (%s, %s, %s, %s)" $lane $pin_count($lane) $minimum $maximum \
    [expr {$maximum - $minimum}] $result $port $transition $edge [dict get {max late min early} $side] [file dirname $start]]
}

emit ""
emit "The lane-to-lane skew of the forwarded clocks is given below."
emit ""
emit [format "%-5s %-6s %11s %11s %11s  %s" Edge Derate "Min (ps)" "Max (ps)" "Skew (ps)" Result]
foreach edge {rise fall} {
  foreach side {max min} {
    set times [lmap lane {0 1 2 3} {set fclk($lane,$edge,$side)}]
    set low_time  [tcl::mathfunc::min {*}$times]
    set high_time [tcl::mathfunc::max {*}$times]
    set skew [expr {$high_time - $low_time}]
    set result PASS
    if {$skew > $lane_skew_limit} {
      miss [format "tx_fclk %s edges %.1f ps apart (%s), over %g ps" $edge $skew [dict get {max late min early} $side] $lane_skew_limit]
      set result FAIL
    }
    emit [format "%-5s %-6s %11.1f %11.1f %11.1f  %s" $edge [dict get {max late min early} $side] $low_time $high_time $skew $result]
  }
}

if {[llength $unmatched]} {
  miss "[llength $unmatched] pins not launched by their lane's launch flops: [lrange $unmatched 0 2]"
}

# ------------------------------------------------------------------------------
# Worst path
# ------------------------------------------------------------------------------

# The full paths of the block's worst pin, for the record
set worst_offset 0.0
for {set lane 0} {$lane < 4} {incr lane} {
  foreach extreme [list $low($lane) $high($lane)] {
    if {abs([lindex $extreme 0]) >= abs($worst_offset)} {
      lassign $extreme worst_offset where
      set worst_port [lindex $where 0]
      set worst_lane $lane
    }
  }
}
sta::redirect_string_begin
report_checks -to [get_ports $worst_port] -path_delay min_max -format full_clock_expanded -digits 2
set paths [sta::redirect_string_end]
if {![regexp {slack} $paths]} { miss "report_checks gave no path to $worst_port" }
set paths [join [lsearch -all -inline -not -regexp [split $paths \n] {^\[WARNING}] \n]
puts $::report "\nPaths to $worst_port, as timed against tx_fclk$worst_lane:\n$paths"
report_close "PIN WINDOW"

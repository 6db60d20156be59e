# ==============================================================================
# pin_window.tcl : lane pin window against each forwarded clock
# ==============================================================================

source [file join [file dirname [info script]] session.tcl]

set window_limit    [target window_ps 30.0]
set lane_skew_limit [target lane_skew_ps 120.0]

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

# The lane pins are read as sign-off times them, on chip variation with the
# pessimism of the shared tx_clk tree removed.
set_operating_conditions -analysis_type on_chip_variation
set sta_crpr_enabled 1
set sta_crpr_mode    same_pin
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} { error "the timer's time unit is not 1 ps" }

# Derates as the timer holds them after the SDC
set constraints [file join $::env(TIMING_OUT) pin_window_$corner.sdc]
write_sdc -no_timestamp -digits 6 $constraints
set derate [dict create]
set stream [open $constraints]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} { dict set derate $side $value }
}
close $stream
file delete $constraints

# ------------------------------------------------------------------------------
# Path reading
# ------------------------------------------------------------------------------

proc instance_of {pin} { regsub {/[^/]+$} $pin {} }

# The timer's full_clock_expanded report of one path end, taken apart.
# Every line must be understood, so a report the script cannot read stops it.
proc read_path {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set path [dict create text $text uncertainty 0.0 crpr 0.0 output 0.0 launch {} capture {}]
  set section launch
  set number {-?[0-9]+\.[0-9]+}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Delay +Time +Description$} $line]
        || [regexp {^(Endpoint|Path Group|Path Type):|^\(} $line]} continue
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      dict set path start $start
    } elseif {[regexp "^($number) +($number) +clock (\\S+) \\((rise|fall) edge\\)$" $line -> - time clock edge]} {
      dict set path ${section}_clock $clock
      dict set path ${section}_edge  $edge
      dict set path ${section}_time  $time
    } elseif {[regexp "^($number) +($number) +(\[v^\]) (\\S+) \\(\\S+\\)$" $line -> - time transition pin]} {
      dict lappend path $section [list $pin $time $transition]
    } elseif {[regexp "^($number) +($number) +clock source latency$" $line]} {
    } elseif {[regexp "^($number) +($number) +(clock uncertainty|clock reconvergence pessimism|output external delay)$" $line -> delay - term]} {
      dict set path [dict get {{clock uncertainty} uncertainty {clock reconvergence pessimism} crpr {output external delay} output} $term] $delay
    } elseif {[regexp "^($number) +data arrival time$" $line -> time]} {
      if {![dict exists $path arrival]} {
        dict set path arrival $time
        set section capture
      } elseif {abs($time + [dict get $path arrival]) > 0.002} {
        error "two data arrival times in the path to [get_full_name [$end pin]]"
      }
    } elseif {[regexp "^($number) +data required time$" $line -> time]} {
      dict set path required $time
    } elseif {[regexp "^($number) +slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
      dict set path slack $slack
    } else {
      error "line not understood in the path to [get_full_name [$end pin]]: $line"
    }
  }
  foreach key {start launch_time capture_time capture_clock arrival required slack} {
    if {![dict exists $path $key]} { error "no $key in the path to [get_full_name [$end pin]]" }
  }
  if {[llength [dict get $path launch]] < 3 || [llength [dict get $path capture]] < 3} {
    error "clock path not expanded in the path to [get_full_name [$end pin]]"
  }
  return $path
}

# Last pin that two clock paths share, with its time in each
proc common_point {first second} {
  set found {}
  foreach point $first other $second {
    if {$point eq "" || $other eq "" || [lindex $point 0] ne [lindex $other 0]} break
    set found [list [lindex $point 0] [lindex $point 1] [lindex $other 1]]
  }
  return $found
}

# ------------------------------------------------------------------------------
# Lane pins
# ------------------------------------------------------------------------------

# For every pin, both data transitions against both tx_fclk edges, late data
# against the early tx_fclk (setup) and early data against the late one (hold).
# The offset is the data arrival less the tx_fclk arrival at its port, each
# counted from its own edge, with the pessimism of the shared tree removed.
set problems {}
set pins_file [open [file join $::env(TIMING_OUT) pin_window_pins_$corner.tsv] w]
puts $pins_file [join {port lane side data_edge fclk_edge data_ps fclk_ps crpr_ps offset_ps uncertainty_ps margin_ps slack_ps} \t]
set uncertainties {}
for {set lane 0} {$lane < 4} {incr lane} {
  set ports {}
  for {set bit 0} {$bit < 64} {incr bit} { lappend ports "tx_data$lane\[$bit\]" }
  lappend ports "tx_valid\[$lane\]"
  set pin_count($lane) [llength $ports]

  set checks [dict create]
  set ends [find_timing_paths -to [get_ports $ports] -path_delay min_max -group_path_count 100000 \
              -endpoint_path_count 16]
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 3
  foreach end $ends {
    if {![$end is_output_delay]} continue
    set port [get_full_name [$end pin]]
    set side [dict get {max late min early} [$end min_max]]
    set path [read_path $end]
    if {abs([dict get $path slack] - [ps [$end slack]]) > 0.002} {
      error "report and timer disagree on the slack of $port"
    }
    set data_edge [dict get {^ rise v fall} [lindex [dict get $path launch] end 2]]
    set key [list $port $side $data_edge [dict get $path capture_edge]]
    if {[dict exists $checks $key] && [dict get $checks $key slack] <= [dict get $path slack]} continue
    dict set checks $key $path
  }

  foreach port $ports {
    foreach side {late early} {
      foreach data_edge {rise fall} {
        foreach fclk_edge {rise fall} {
          set key [list $port $side $data_edge $fclk_edge]
          if {![dict exists $checks $key]} {
            lappend problems "$port has no $side check of $data_edge data on the tx_fclk $fclk_edge edge"
            continue
          }
          set path [dict get $checks $key]
          dict with path {}

          # Pairing and path summary
          if {$capture_clock ne "tx_fclk$lane"} { lappend problems "$port timed against $capture_clock" }
          if {abs($launch_time - $capture_time) > 0.001} {
            lappend problems [format "%s pairs the tx_clk edge at %.1f ps with the tx_fclk edge at %.1f ps" $port $launch_time $capture_time]
          }
          if {![regexp "^transmitter\\.g_lane\\\\?\\\[$lane\\\\?\\\]\\.launch\\." $start]} {
            lappend problems "$port launched by $start"
          }
          set fclk_port [lindex $capture end 0]
          set fclk_flop ""
          foreach point $capture {
            if {[string match transmitter.* [lindex $point 0]]} { set fclk_flop [instance_of [lindex $point 0]] }
          }
          if {$fclk_port ne "tx_fclk\[$lane\]" || ![regexp "^transmitter\\.g_lane\\\\?\\\[$lane\\\\?\\\]\\.launch\\." $fclk_flop]} {
            lappend problems "$port timed against $fclk_port from $fclk_flop"
          }
          set at 0
          while {$at < [llength $launch] && [instance_of [lindex $launch $at 0]] ne $start} { incr at }
          set tap [instance_of [lindex $launch [expr {$at - 1}] 0]]
          set buffer [instance_of [lindex $launch end-1 0]]
          lassign [common_point [lrange $launch 0 [expr {$at - 1}]] $capture] common launch_common capture_common
          set gap [expr {($launch_common - $launch_time) - ($capture_common - $capture_time)}]
          if {abs($gap - $crpr) > 0.002} {
            lappend problems [format "%s: %.3f ps of pessimism removed, %.3f ps apart at %s" $port $crpr $gap $common]
          }

          # Offset and window
          set data_ps [expr {$arrival - $launch_time}]
          set fclk_ps [expr {[lindex $capture end 1] - $capture_time}]
          set offset  [expr {$data_ps - $fclk_ps - $crpr}]
          set term    [expr {abs($uncertainty)}]
          lappend uncertainties $term
          if {$side eq "late"} {
            set margin [expr {$window_limit - $term - $offset}]
            set terms  [expr {$output + $uncertainty - $offset}]
          } else {
            set margin [expr {$offset + $window_limit - $term}]
            set terms  [expr {$offset - $uncertainty - $output}]
          }
          if {abs($terms - $slack) > 0.005} {
            lappend problems [format "%s: report terms give %.3f ps, slack %.3f ps" $port $terms $slack]
          }
          set fclk($lane,$fclk_edge,[dict get {late early early late} $side]) [list $capture_time $capture]

          set record [list port $port side $side data_edge $data_edge fclk_edge $fclk_edge offset $offset \
                        margin $margin slack $slack crpr $crpr uncertainty $term start $start buffer $buffer \
                        tap $tap common $common text $text]
          lappend lane_records($lane) $record
          puts $pins_file [join [list $port $lane $side $data_edge $fclk_edge [format %.3f $data_ps] [format %.3f $fclk_ps] \
                                   [format %.3f $crpr] [format %.3f $offset] [format %.3f $term] [format %.3f $margin] \
                                   [format %.3f $slack]] \t]
        }
      }
    }
  }
}
close $pins_file

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_open pin_window
set uncertainty_low  [tcl::mathfunc::min {*}$uncertainties]
set uncertainty_high [tcl::mathfunc::max {*}$uncertainties]
emit [format "targets     offset plus uncertainty within +/-%g ps, lane-to-lane tx_fclk skew %g ps" $window_limit $lane_skew_limit]
emit [format "analysis    on-chip variation, derates %s early and %s late, CRPR %s (%s)" \
  [expr {[dict exists $derate early] ? [format %.2f [dict get $derate early]] : "none"}] \
  [expr {[dict exists $derate late]  ? [format %.2f [dict get $derate late]]  : "none"}] \
  [expr {[sta::crpr_enabled] ? "on" : "off"}] [sta::crpr_mode]]
set uncertainty_text [format %.1f $uncertainty_low]
if {$uncertainty_high - $uncertainty_low > 0.05} { append uncertainty_text [format " to %.1f" $uncertainty_high] }
emit "uncertainty $uncertainty_text ps, the SDC's tx_fclk uncertainty, added to every offset"
emit ""
emit "Method: the functional SDC's output checks of each lane pin against its"
emit "tx_fclk (find_timing_paths, report_path_end). Both data transitions are read"
emit "on both tx_fclk edges, late data against the early tx_fclk and early data"
emit "against the late tx_fclk. The offset is the data arrival less the tx_fclk"
emit "arrival at its port, each from its own edge, less the clock reconvergence"
emit "pessimism of the shared tx_clk tree. The uncertainty is kept apart, and a pin"
emit "passes when its offset plus the uncertainty lies within the window."
emit ""

if {![dict exists $derate early] || ![dict exists $derate late]
    || abs([dict get $derate early] - 0.95) > 1e-6 || abs([dict get $derate late] - 1.05) > 1e-6} {
  miss "design derates are not 0.95 early and 1.05 late: $derate"
}
if {![sta::crpr_enabled]} { miss "clock reconvergence pessimism removal is off" }
foreach problem [lrange $problems 0 9] { miss $problem }
if {[llength $problems] > 10} { miss "[expr {[llength $problems] - 10}] more path problems" }

# Forwarded clocks
emit "The forwarded clock latencies at the ports, from the tx_clk edge, are listed below."
emit ""
emit [format "%-4s %12s %12s %12s %12s" Lane "Rise early" "Rise late" "Fall early" "Fall late"]
for {set lane 0} {$lane < 4} {incr lane} {
  set row {}
  foreach edge {rise fall} {
    foreach side {early late} {
      if {![info exists fclk($lane,$edge,$side)]} { error "tx_fclk\[$lane\] has no $side $edge path" }
      lassign $fclk($lane,$edge,$side) edge_time capture
      lappend row [format "%9.1f ps" [expr {[lindex $capture end 1] - $edge_time}]]
    }
  }
  emit [format "%-4d %12s %12s %12s %12s" $lane {*}$row]
}
emit ""

# Lane offsets
emit "The offsets of each lane's data and valid pins are listed below, in ps. Margin"
emit [format "is the least of %g less the uncertainty less the latest offset, and the" $window_limit]
emit [format "earliest offset plus %g less the uncertainty. Outside counts the pins with" $window_limit]
emit "a negative margin."
emit ""
emit [format "%-4s %4s %8s %8s %8s %11s %8s %7s  %s" Lane Pins Min Max Spread Uncertainty Margin Outside Result]
set block_worst(late)  {}
set block_worst(early) {}
for {set lane 0} {$lane < 4} {incr lane} {
  set offsets [lmap record $lane_records($lane) { dict get $record offset }]
  set minimum [tcl::mathfunc::min {*}$offsets]
  set maximum [tcl::mathfunc::max {*}$offsets]
  set worst {}
  set failing {late {} early {} any {}}
  foreach record $lane_records($lane) {
    set side [dict get $record side]
    if {![llength $worst] || [dict get $record margin] < [dict get $worst margin]} { set worst $record }
    if {![llength $block_worst($side)] || [dict get $record margin] < [dict get $block_worst($side) margin]} {
      set block_worst($side) $record
    }
    if {[dict get $record margin] < 0.0} {
      dict set failing $side [dict get $record port] 1
      dict set failing any [dict get $record port] 1
    }
  }
  set lane_worst($lane) $worst
  set misses [dict size [dict get $failing any]]
  set result [expr {[dict get $worst margin] < 0.0 ? "FAIL" : "PASS"}]
  emit [format "%-4d %4d %+8.1f %+8.1f %8.1f %11.1f %+8.1f %7d  %s" $lane $pin_count($lane) $minimum $maximum \
    [expr {$maximum - $minimum}] [dict get $worst uncertainty] [dict get $worst margin] $misses $result]
  foreach side {late early} {
    set count [dict size [dict get $failing $side]]
    if {!$count} continue
    set record {}
    foreach candidate $lane_records($lane) {
      if {[dict get $candidate side] eq $side && (![llength $record] || [dict get $candidate margin] < [dict get $record margin])} {
        set record $candidate
      }
    }
    dict with record {
      miss [format "lane %d: %d of %d pins %s, worst %s %s %s data on tx_fclk %s, offset %+.1f ps plus %.1f ps outside +/-%g ps by %.1f ps" \
        $lane $count $pin_count($lane) [dict get {late "late beyond the window" early "early beyond the window"} $side] \
        $port $side $data_edge $fclk_edge $offset $uncertainty $window_limit [expr {-$margin}]]
    }
  }
}
emit ""

# Worst pins
emit "The worst pin of each lane is listed below, in ps, with its check (data side and"
emit "transition on a tx_fclk edge) and its path."
emit ""
emit [format "%-4s %-13s %-18s %7s %7s %6s  %s" Lane Pin Check Offset Margin CRPR "Launch flop, port buffer, clock tap, common point"]
for {set lane 0} {$lane < 4} {incr lane} {
  dict with lane_worst($lane) {
    emit [format "%-4d %-13s %-18s %+7.1f %+7.1f %6.1f  %s, %s, %s, %s" $lane $port \
      "$side $data_edge on $fclk_edge" $offset $margin [expr {abs($crpr)}] $start $buffer $tap $common]
  }
}
emit ""

# Lane-to-lane skew
# The latest lane's late arrival is set against every other lane's early one,
# less the pessimism of the tree that both share.
emit "The lane-to-lane skew of the forwarded clocks is given below, in ps, late against"
emit "early arrival with the pessimism of the shared tree removed."
emit ""
emit [format "%-5s %-9s %-10s %-26s %6s %7s  %s" Edge "Late lane" "Early lane" "Common point" CRPR Skew Result]
foreach edge {rise fall} {
  set worst {}
  for {set late_lane 0} {$late_lane < 4} {incr late_lane} {
    for {set early_lane 0} {$early_lane < 4} {incr early_lane} {
      if {$late_lane == $early_lane} continue
      lassign $fclk($late_lane,$edge,late)   late_edge  late_path
      lassign $fclk($early_lane,$edge,early) early_edge early_path
      lassign [common_point $late_path $early_path] common late_common early_common
      if {$common eq ""} { error "tx_fclk\[$late_lane\] and tx_fclk\[$early_lane\] share no clock pin" }
      set late_time  [expr {[lindex $late_path end 1] - $late_edge}]
      set early_time [expr {[lindex $early_path end 1] - $early_edge}]
      set pessimism  [expr {($late_common - $late_edge) - ($early_common - $early_edge)}]
      set skew [expr {$late_time - $early_time - $pessimism}]
      if {![llength $worst] || $skew > [lindex $worst 0]} { set worst [list $skew $late_lane $early_lane $common $pessimism] }
    }
  }
  lassign $worst skew late_lane early_lane common pessimism
  set result PASS
  if {$skew > $lane_skew_limit} {
    miss [format "tx_fclk %s edges %.1f ps apart (lane %d late, lane %d early), over %g ps" $edge $skew $late_lane $early_lane $lane_skew_limit]
    set result FAIL
  }
  emit [format "%-5s %-9d %-10d %-26s %6.1f %7.1f  %s" $edge $late_lane $early_lane $common $pessimism $skew $result]
}

# Worst paths
foreach side {late early} {
  dict with block_worst($side) {
    puts $::report "\nLeast margin, $side data ($port, margin [format %+.1f $margin] ps):\n[string trimright $text]"
  }
}
report_close "PIN WINDOW"

# ==============================================================================
# west_ports.tcl : clock arrival and slack of the west input port registers
# ==============================================================================

# The west interface's inputs (rdreq_*, rdrsp_*) arrive 65% of the clk_core
# period after the clock's mean arrival at the registers, which the SDC takes
# from a reference register near that mean. The registers that capture them
# are clocked from taps of their own, set against that mean (the plan's
# clock-tree section): those of the read request (rdreq_ready) 2 ps before
# the mean at SS and FF, where the hold of its shortest path binds, those of
# the read response (rdrsp_*) 5 ps before it at SS and 3 ps before it at FF,
# and each read response input passes a delay cell of the flow's own
# (west_delay*, an HB4xp67) after its port buffer, which gives its short
# path its hold. An earlier clock costs setup, a later one hold. This
# report lists every capture register's clock arrival against the reference,
# the worst setup and hold slack of the inputs' paths, and the hold and delay
# buffers on them. The offsets from each group's aim, the repair hold buffers
# (none may stand on these paths) and the response delay buffers (one on each
# response path) are judged; the slacks are sign-off's to judge and are listed
# only.

source [file join [file dirname [info script]] session.tcl]

set offset_limit [target offset_ps 10.0]
set aims {request {slow -2.0 fast -2.0} response {slow -5.0 fast -3.0}}

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

set ports [get_ports -filter "direction == input" {rdreq_* rdrsp_*}]
if {![llength $ports]} { error "no west input ports found" }

# The input delay's reference pin, as the SDC chose it
set reference ""
foreach key [array names ::clock_arrival::chosen clk_core,*] {
  set reference $::clock_arrival::chosen($key)
}
if {$reference eq ""} { error "the SDC chose no reference pin for clk_core" }
# Clock arrival at a register clock pin, midway between early and late, as
# the SDC takes it
proc mid_arrival {pin} {
  get_property $pin arrival_max_rise
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk_core]} { error "no clk_core arrival at [get_full_name $pin]" }
  set corners [dict get $found clk_core]
  if {[dict size $corners] != 1} { error "[dict size $corners] corners at [get_full_name $pin]" }
  return [ps [lindex [dict values $corners] 0]]
}
set reference_arrival [mid_arrival $reference]
set mean [mean_clock_arrival clk_core]

# ------------------------------------------------------------------------------
# Capture registers and their paths
# ------------------------------------------------------------------------------

proc endpoint_paths {delay} {
  return [find_timing_paths -from $::ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
}

set request_ports [get_ports -filter "direction == input" {rdreq_*}]
set request [dict create]
foreach path [find_timing_paths -from $request_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} { dict set request [get_full_name [get_cells -of_objects $pin]] 1 }
}

set registers [dict create]
foreach delay {max min} {
  foreach path [endpoint_paths $delay] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    dict set registers $name $delay [get_property $path slack]
    dict set registers $name start [get_full_name [get_property $path startpoint]]
    # Hold buffers on the path: the flow names them hold*, and the HB delay
    # cells are used for nothing else but the flow's own west_delay* cells
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port]} continue
      set cell [get_cells -of_objects $point_pin]
      if {[string match west_delay* [get_full_name $cell]]} {
        dict set registers $name delay_buffer [get_full_name $cell]
      } elseif {[string match hold* [get_full_name $cell]] || [string match HB* [get_property $cell ref_name]]} {
        dict set registers $name hold_buffer [get_full_name $cell]
      }
    }
  }
}
if {![dict size $registers]} { error "no register captures a west input" }

set offsets {}
dict for {name entry} $registers {
  set clock_pin [get_pins -quiet "$name/CLK"]
  if {![llength $clock_pin]} {
    set clock_pin [lindex [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input && is_clock"] 0]
  }
  if {![llength $clock_pin]} { error "no clock pin on $name" }
  set offset [expr {[mid_arrival $clock_pin] - $reference_arrival}]
  dict set registers $name offset $offset
  dict set registers $name group [expr {[dict exists $request $name] ? "request" : "response"}]
  lappend offsets $offset
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_open west_ports
emit [format "ports       %d west inputs, %d capture registers" [llength $ports] [dict size $registers]]
emit [format "reference   %s at %.1f ps (mean of clk_core sinks %.1f ps), midway between" [get_full_name $reference] $reference_arrival $mean]
emit "            early and late arrival, as the SDC takes them"
set request_aim  [expr {[dict exists $aims request $corner] ? "[dict get $aims request $corner] ps" : "none"}]
set response_aim [expr {[dict exists $aims response $corner] ? "[dict get $aims response $corner] ps" : "none"}]
emit [format "target      every capture register clocked within %g ps of its group's aim against the reference" $offset_limit]
emit "            at this corner (request $request_aim, response $response_aim), no hold buffer,"
emit "            a delay buffer on each response path"
set delayed 0
dict for {name entry} $registers {
  if {[dict exists $entry delay_buffer]} { incr delayed }
}
emit [format "delay       %d capture registers take their input through a west_delay buffer" $delayed]
emit ""

set sorted [lsort -real $offsets]
set worst_setup 1e9
set worst_hold 1e9
dict for {name entry} $registers {
  if {[dict exists $entry max]} { set worst_setup [expr {min($worst_setup, [dict get $entry max])}] }
  if {[dict exists $entry min]} { set worst_hold  [expr {min($worst_hold,  [dict get $entry min])}] }
}
emit [format "%-28s %10s %10s %10s %12s %12s" "Clock offset" "Min (ps)" "Mean (ps)" "Max (ps)" "Setup (ps)" "Hold (ps)"]
foreach group {request response} {
  set values {}
  set setup 1e9
  set hold 1e9
  dict for {name entry} $registers {
    if {[dict get $entry group] ne $group} continue
    lappend values [dict get $entry offset]
    if {[dict exists $entry max]} { set setup [expr {min($setup, [dict get $entry max])}] }
    if {[dict exists $entry min]} { set hold  [expr {min($hold,  [dict get $entry min])}] }
  }
  if {![llength $values]} {
    miss "no $group register found"
    continue
  }
  set values [lsort -real $values]
  emit [format "%-28s %10.1f %10.1f %10.1f %12.1f %12.1f" "$group ([llength $values])" [lindex $values 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end] $setup $hold]
}
emit [format "%-28s %10.1f %10.1f %10.1f %12.1f %12.1f" "all ([llength $offsets])" [lindex $sorted 0] \
  [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [lindex $sorted end] $worst_setup $worst_hold]
emit ""

# The registers of the worst slacks and offsets
emit [format "%-10s %9s %9s %9s  %s" Order "Offset" "Setup" "Hold" "Register (start point)"]
proc row {label name} {
  set entry [dict get $::registers $name]
  set setup [expr {[dict exists $entry max] ? [format %.1f [dict get $entry max]] : "-"}]
  set hold  [expr {[dict exists $entry min] ? [format %.1f [dict get $entry min]] : "-"}]
  emit [format "%-10s %9.1f %9s %9s  %s (%s)" $label [dict get $entry offset] $setup $hold $name [dict get $entry start]]
}
foreach {key label} {offset "offset" max "setup" min "hold"} {
  set ranked {}
  dict for {name entry} $::registers {
    if {[dict exists $entry $key]} { lappend ranked [list $name [dict get $entry $key]] }
  }
  set ranked [lsort -real -index 1 $ranked]
  if {$key eq "offset"} {
    foreach item [lrange $ranked 0 2] { row "early" [lindex $item 0] }
    foreach item [lrange $ranked end-2 end] { row "late" [lindex $item 0] }
  } else {
    foreach item [lrange $ranked 0 2] { row "$label" [lindex $item 0] }
  }
}

dict for {name entry} $registers {
  set offset [dict get $entry offset]
  if {![dict exists $aims [dict get $entry group] $corner]} {
    set aim none
  } else {
    set aim [dict get $aims [dict get $entry group] $corner]
  }
  if {$aim ne "none" && abs($offset - $aim) > $offset_limit} {
    miss [format "%s (%s) clocked %+.1f ps from the reference, %+.1f ps from its aim" $name \
      [dict get $entry group] $offset [expr {$offset - $aim}]]
  }
  if {[dict exists $entry hold_buffer]} {
    miss "$name takes its input through the hold buffer [dict get $entry hold_buffer]"
  }
  if {[dict get $entry group] eq "response" && ![dict exists $entry delay_buffer]} {
    miss "$name takes its input without a west_delay buffer"
  }
}
report_close "WEST PORTS"

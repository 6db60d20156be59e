# ==============================================================================
# cts.tcl : port buffers, clock trees and repair of txseg
# ==============================================================================

set build $::env(BUILD)
read_db $build/place/5_place.odb
set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
read_sdc constraints/txseg_func.sdc

foreach strap {scan_en test_mode} {
  unset_case_analysis [get_ports $strap]
  set_false_path -from [get_ports $strap]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Clock wires are routed on M4 and M5, not at the platform's mean clock RC
set_wire_rc -clock -layer M5

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  M4-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $build/reports
file mkdir $reports $build/cts

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching port gets a buffer of its own at the pin. The test straps
# are constant in every mode and the clock inputs go to the trees.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------------------
# West response delay buffers
# ------------------------------------------------------------------------------

# Each read response input (rdrsp_*) goes from its port buffer to a single
# register a few um away. That path takes about 23 ps at FF from the early
# arrival of the reference register that its input delay counts from, so with
# the 8 ps hold uncertainty and the 5% derates, hold at FF needs the register
# clocked about 17 ps before the mean, and more for margin. A clock lead alone
# can't give it with margin: the taps' lead grows about 1.8 times from FF to
# SS, so 26 ps at FF (hold +6 ps at the worst register) is 45 ps or more at
# SS, beyond sign-off's port register window (5% of the period, 44.4 ps) and
# near the 80 ps skew of the clock domain. Each response input therefore
# takes a delay cell in series, west_delay*, beside its register, and keeps
# it (dont_touch). On signoff-08's placement with the response taps 30 ps
# (SS) and 20 ps (FF) before the mean (tree stage, placement parasitics), an
# LVT BUFx4 took the worst hold at FF from -2.7 to +12.2 ps and the worst
# setup at SS from +104.3 to +75.1 ps; a BUFx2 gave +8.1 and +84.9, an
# HB1xp67 +8.8 and +82.8. With the BUFx4, the registers' lead still set the
# clk_core skew: in signoff-13 their 512 clock pins lay 229.7 to 242.8 ps at
# SS (late arrival) and the other sinks 244.8 to 317.5 ps, 87.8 ps of skew
# against the specification's 80 ps. The cell is now an LVT HB4xp67, about
# 18 ps slower than the BUFx4 at FF in the kit's tables at these loads, so
# that the registers clock near the mean: on the same placement with the
# taps about 1 ps from the mean (tree stage, placement parasitics), hold at
# FF read +11.2 ps and setup at SS +32.6 ps on the response paths.
set west_delays 0
foreach bterm [lsort -dictionary -index 0 [lmap b [$block getBTerms] {list [$b getName] $b}]] {
  set bterm [lindex $bterm 1]
  if {[$bterm getIoType] ne "INPUT" || ![string match rdrsp_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set port_buffer [$iterm getInst]
    set port_net [[$port_buffer findITerm Y] getNet]
    set sinks {}
    foreach sink [$port_net getITerms] {
      if {[$sink isInputSignal]} { lappend sinks $sink }
    }
    if {![llength $sinks]} { error "cts: the port buffer [$port_buffer getName] of [$bterm getName] drives nothing" }
    set delay [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_L] "west_delay$west_delays"]
    set delay_net [odb::dbNet_create $block "west_delay${west_delays}_net"]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $delay_net
    }
    [$delay findITerm A] connect $port_net
    [$delay findITerm Y] connect $delay_net
    # At its register, so that the long wire from the pin stays where it
    # was. Placed halfway, the 520 buffers stood among the request logic,
    # and global route took rdreq_ready's 105 um net from M4 and M5 down
    # to M2 and M3, which cost its paths 16 ps (first build of f550fa6).
    $delay setLocation {*}[[[lindex $sinks 0] getInst] getLocation]
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
    incr west_delays
  }
}
if {$west_delays != [llength [get_ports -filter "direction == input" rdrsp_*]]} {
  error "cts: $west_delays west delay buffers for [llength [get_ports -filter {direction == input} rdrsp_*]] rdrsp inputs"
}
puts "cts: $west_delays west response delay buffers"
detailed_placement

# ------------------------------------------------------------------------------
# Lane launch flops
# ------------------------------------------------------------------------------

proc lane_flops {lane} {
  set flops {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "transmitter.g_lane\\\[$lane\\\].launch.*" $name]} {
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

# Database objects sorted and made unique by name. Their Tcl handles carry
# memory addresses, so sorting the handles themselves gave another order in
# each run: up to release 1.0 two builds of one commit first differed at the
# tree stage, in the numbering of the port capture clock buffers.
proc unique_by_name {objects} {
  set named [dict create]
  foreach object $objects { dict set named [$object getName] $object }
  set sorted {}
  foreach name [lsort [dict keys $named]] { lappend sorted [dict get $named $name] }
  return $sorted
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Synthesis left a buffer between each launch flop and its port buffer, which
# added a stage, and its spread, to every lane pin. It goes, so that each pin
# is one flop and one port buffer from its lane's tap.
set unbuffered 0
for {set lane 0} {$lane < 4} {incr lane} {
  foreach flop [lane_flops $lane] {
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
  }
}
if {$unbuffered != 264} { error "$unbuffered synthesis buffers taken from the lane pins, not 264" }
puts "cts: $unbuffered synthesis buffers taken from the lane pins"

proc port_buffer {flop} {
  foreach load [driven_loads [[$flop findITerm QN] getNet]] {
    if {[string match output* [[$load getInst] getName]]} { return [$load getInst] }
  }
  error "[$flop getName] drives no port buffer"
}

# The toggle flop's feedback gate, which drives its D pin
proc feedback_gate {flop} {
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "[$flop getName] has no driver on D"
}

# Each launch flop sits beside its port buffer, which drives the pin through
# a BUFx6f, so that every lane pin has the same short wire from flop to pin
# and the edges at the pin are quicker. An SLVT SDFHx4 into an SLVT BUFx6f at
# the 5 fF pin load is the pair whose rise and fall delays match best at both
# corners (0.0 ps apart at SS, 1.5 ps at FF, from the Liberty tables), which
# matters because a data pin switches either way at either tx_fclk edge. It
# is also the quickest such pair (64 ps at SS against 94 ps in LVT), and the
# 5% derate acts on that delay on both sides of the window. Placement had left some flops, the
# toggle flop among them, up to 16 um from their pins, which put 20 ps between
# a lane's tx_fclk and its data at SS. The toggle flop's feedback gate sits
# beside it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
for {set lane 0} {$lane < 4} {incr lane} {
  foreach flop [lane_flops $lane] {
    set buffer [port_buffer $flop]
    $buffer swapMaster [$db findMaster BUFx6f_ASAP7_75t_SL]
    $flop swapMaster [$db findMaster SDFHx4_ASAP7_75t_SL]
    lassign [$buffer getLocation] bx by
    set x [expr {$bx - [[$flop getMaster] getWidth] - $site_width}]
    $flop setLocation $x $by
    $flop setPlacementStatus PLACED
    if {[string match *toggle_flop* [$flop getName]]} {
      set gate [feedback_gate $flop]
      $gate setLocation [expr {$x - [[$gate getMaster] getWidth] - $site_width}] $by
      $gate setPlacementStatus PLACED

      # The feedback is taken after the port buffer, so that the toggle
      # flop carries the same load as every data flop. On its output it
      # put tx_fclk 2 to 3 ps behind the data at SS.
      set output [[$flop findITerm QN] getNet]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $output} {
          $iterm disconnect
          $iterm connect [[$buffer findITerm Y] getNet]
        }
      }
    }
  }
}

# Every other load of a launch flop, the scan path and placement's buffers
# towards it, moves behind one buffer of its own beside the flop, so that the
# flop's output net carries only the pin's buffer and that one load, alike on
# every bit, and hold repair on the scan path stays off that net.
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
    set name "lane_scan[incr scan_buffers]"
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
puts "cts: $scan_buffers launch flops drive their other loads through a buffer beside them"
detailed_placement

# Each lane's 66 flops hang on a tap of their own, so that data, valid and
# forwarded clock of one lane share every clock buffer.
for {set lane 0} {$lane < 4} {incr lane} {
  set flops [lane_flops $lane]
  set clock_net [[[lindex $flops 0] findITerm CLK] getNet]
  set tap_net [odb::dbNet_create $block "tx_lane_clk$lane"]
  $tap_net setSigType CLOCK
  foreach flop $flops {
    set pin [$flop findITerm CLK]
    $pin disconnect
    $pin connect $tap_net
  }
  set tap [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] "tx_lane_tap$lane"]
  [$tap findITerm A] connect $clock_net
  [$tap findITerm Y] connect $tap_net
  lassign [centroid $flops] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Placement spreads the registers behind one clock gate over up to 150 um (a
# cursor entry's 98 registers), so the builder hung three buffer levels below
# each gate, and the gated sinks came up to 90 ps after the free ones. The
# gates become leaf cells instead: each is cloned, one clone for each group
# of up to 16 nearby registers within 25 um, placed among them and sized to
# drive them directly like a leaf buffer (an SLVT ICGx8DC, 23 ps into 15 fF at
# SS). Every clone shares the original's clock, enable and test inputs, so
# the gating is unchanged. A gate that clocks other gates (a frame store's)
# is not cloned, and the gates below it are ICGx4, so that its load stays
# small. The builder then builds only the root trees, whose sinks are the
# registers and the gates alike.
proc cluster_sinks {sinks count} {
  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set points [lsort -integer -index 1 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set point [lindex $points [expr {int(($k + 0.5) * [llength $points] / $count)}]]
    lappend centres [lrange $point 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres {}
    foreach group $groups {
      if {![llength $group]} { lappend centres {0 0}; continue }
      set sx 0
      set sy 0
      foreach point $group { incr sx [lindex $point 0]; incr sy [lindex $point 1] }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  set result {}
  foreach group $groups centre $centres {
    if {![llength $group]} continue
    set iterms {}
    foreach point $group { lappend iterms [lindex $point 2] }
    lappend result [list $centre $iterms]
  }
  return $result
}

set micron [$block getDefUnits]
set gate_sinks_per_clone 16
set gate_span_limit [expr {25 * $micron}]
set clones 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
proc is_gate {inst} { return [string match ICG* [[$inst getMaster] getName]] }
proc drives_gates {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_gate [$iterm getInst]]} { return 1 }
  }
  return 0
}
set parents {}
foreach gate $gates {
  if {[drives_gates $gate]} { lappend parents $gate }
}
foreach gate $gates {
  if {$gate in $parents} {
    $gate swapMaster [$db findMaster ICGx8DC_ASAP7_75t_SL]
    continue
  }
  set child 0
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_gate [$iterm getInst]]} { set child 1 }
  }
  if {$child} {
    $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  } else {
    $gate swapMaster [$db findMaster ICGx8DC_ASAP7_75t_SL]
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks $iterm
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $sinks]} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [expr {max(int(ceil([llength $sinks] / double($gate_sinks_per_clone))), int(ceil($span / double($gate_span_limit))))}]
  set count [expr {min($count, [llength $sinks])}]
  set groups [cluster_sinks $sinks $count]
  set master [$gate getMaster]
  set first 1
  set index 0
  foreach entry $groups {
    lassign $entry centre iterms
    if {$first} {
      set clone $gate
      set clone_net $gated_net
      set first 0
    } else {
      set clone [odb::dbInst_create $block $master "[$gate getName]_clone[incr index]"]
      set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      $clone_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $clone_net
      }
      incr clones
    }
    $clone setLocation {*}$centre
    $clone setPlacementStatus PLACED
  }
}
puts "cts: [llength $gates] clock gates, $clones clones added among their registers"


# The port's own driver reached the builder's root buffer, 130 um away in
# the middle of the block, through an unbuffered wire (100 ps at SS). A
# buffer at the pin drives that wire instead.
foreach clock {clk_core} {
  set port_net [[$block findBTerm $clock] getNet]
  set root [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] "${clock}_port_buffer"]
  set root_net [odb::dbNet_create $block "${clock}_port"]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  set box [[$block findBTerm $clock] getBBox]
  set die [$block getCoreArea]
  $root setLocation [$box xMin] [expr {min([$box yMin], [$die yMax] - 2 * [[$root getMaster] getHeight])}]
  $root setPlacementStatus PLACED
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# West port registers
# ------------------------------------------------------------------------------

# The west interface's inputs arrive 65% of the clk_core period after the
# clock's mean arrival at the registers, so the registers that capture them
# have 311 ps less the uncertainty, and their own clock arrival against that
# mean sets both their setup and their hold. Left to the builder, they sat
# on whatever leaf their place gave them: in signoff-05 rdreq_ready's
# capture register clocked 38 ps before the mean at SS, and in a later clean
# build 32 ps after it at FF. These registers are therefore clocked from
# taps of their own, one for each kind, whose arrival is set against the mean
# after the trees are built:
# - read response data (rdrsp_data): 512 registers, each one port buffer
#   from its pin, beside the payload SRAMs that their pins lie over. Their paths are
#   short, and at the mean they missed hold by up to 14 ps at FF (tree
#   stage, placement parasitics) while setup had over 100 ps to spare at SS.
#   Each path has a delay cell of its own (West response delay buffers,
#   above), which gives their hold, and their four taps aim 8 ps before the
#   mean at SS and 5 ps before it at FF on the final layout. Sign-off holds
#   every port register within 5% of the period (44.4 ps) of the mean at
#   every corner: an aim of 30 ps at FF alone put them up to 77 ps early at
#   SS (signoff-08), and aims of 30 ps (SS) and 20 ps (FF) put them up to
#   42.5 ps early at SS (signoff-13) and the domain's skew over 80 ps.
# - read request (rdreq_ready): about 100 enable registers behind a buffered
#   fanout, where setup binds and hold had over 30 ps at FF. rdreq_ready's
#   pin lies 105 um from the logic it enables, and global route put that
#   net on M2 and M3 in two builds (signoff-10 and the one after it), where
#   its 59 paths read -9.5 to -9.9 ps of setup at SS with the registers at
#   the mean, against +5.8 ps on M4 and M5. A repeater halfway along the net
#   made it worse (-11.9 ps). Their tap therefore aims 9 ps after the mean at
#   SS and 3 ps after it at FF on the final layout, which is where signoff-13
#   put them (+7.1 and +6.8 ps) with the tap set 15 and 9 ps after the mean
#   at the tree stage: there, with global route repairing setup to 20 ps,
#   the own check read +34.7 ps of setup on their input paths at SS and
#   +4.7 ps of hold at FF, with no hold buffer. Set later (21 and 15 ps at
#   the tree stage), the tree stage's repair put a hold buffer on
#   rdreq_ready's path into build_seg_valid.
# The eight response control registers (rdrsp_valid, rdrsp_tag and
# rdrsp_last into fill_busy, returned_segment, returned_frame and
# response_last) are placed with the request logic, away from the payload
# SRAMs, so they share the request tap. In the lowest response group their
# own leaf hung 46 um from the group's tap, where the others lie within
# 14 um, and signoff-21's final layout clocked them 10.2 to 11.2 ps after
# the response aim, and 4.9 ps short of hold margin at the tree stage, which
# took two hold buffers.
# Placement already puts both groups beside their pins and the logic they
# feed (x 31 to 60 um, next to the payload SRAMs), so they are not moved.
proc west_port_registers {} {
  set groups [dict create request {} response {}]
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^(rdreq|rdrsp)_([a-z]+)} [$bterm getName] -> prefix field]} continue
    set group [expr {$prefix eq "rdreq" || $field ne "data" ? "request" : "response"}]
    set frontier [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $frontier]} {
      set net [lindex $frontier end]
      set frontier [lrange $frontier 0 end-1]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[$master isSequential]} {
          dict lappend groups $group $inst
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend frontier [$output getNet] }
        }
      }
    }
  }
  # A register that takes both kinds goes with the request, where setup binds
  set request [unique_by_name [dict get $groups request]]
  set response {}
  foreach inst [unique_by_name [dict get $groups response]] {
    if {$inst ni $request} { lappend response [list [lindex [$inst getLocation] 1] [$inst getName] $inst] }
  }
  # The response registers span 180 um along the payload SRAMs. Under one
  # tap their clock spread over 18 ps at FF (tree stage), so they are split
  # by height into four groups of their own, each with its own tap.
  set result [dict create request $request]
  set response [lsort -integer -index 0 [lsort -index 1 $response]]
  set parts $::west_response_parts
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $response] / $parts}]
    set last [expr {($part + 1) * [llength $response] / $parts - 1}]
    dict set result response$part [lmap item [lrange $response $first $last] { lindex $item 2 }]
  }
  return $result
}

set west_response_parts 4
set west_groups [west_port_registers]
set root_net [[[$block findInst clk_core_port_buffer] findITerm Y] getNet]
# Each group's registers are clustered into leaves of up to 16 within the
# group, each leaf a BUFx16f among its registers, as the builder's leaves
# are, and the tap (a BUFx24) drives the leaves directly, as a lane tap does.
# The builder leaves these nets alone. A subtree of the builder's under a tap
# had three levels and put the top response group 45 ps behind the root
# already, too late for its aim.
dict for {group insts} $west_groups {
  if {![llength $insts]} { error "cts: no west $group registers found" }
  set tap_net [odb::dbNet_create $block "west_${group}_clk"]
  $tap_net setSigType CLOCK
  set sinks {}
  foreach inst $insts {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] ne $root_net} {
      error "cts: west $group register [$inst getName] is not clocked from the clk_core root"
    }
    lappend sinks $pin
  }
  set leaves {}
  set index 0
  foreach entry [cluster_sinks $sinks [expr {int(ceil([llength $sinks] / 16.0))}]] {
    lassign $entry centre iterms
    set leaf [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] "west_${group}_leaf$index"]
    set leaf_net [odb::dbNet_create $block "west_${group}_leaf${index}_clk"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $tap_net
    [$leaf findITerm Y] connect $leaf_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $leaf setLocation {*}$centre
    $leaf setPlacementStatus PLACED
    lappend leaves $leaf
    incr index
  }
  set tap [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] "west_${group}_tap"]
  [$tap findITerm A] connect $root_net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation {*}[centroid $leaves]
  $tap setPlacementStatus PLACED
  puts "cts: [llength $insts] west $group registers on [llength $leaves] leaves of their own tap"
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The SRAMs leave the trees while they are built and join a leaf net of their
# own clock near their pin afterwards, so that the builder does not give them
# a macro tree clocked apart from the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off"

# Only the root nets get trees: a gate's own net is its leaf, and the
# builder leaves a tap's net alone unless it is named. The builder
# takes the gates as macro sinks, in groups of up to ten within 50 um. Its
# buffers are SLVT, within the threshold mix's share, because the insertion
# delay and the skew that comes with it are set by the clock cells. Smaller
# register clusters keep each leaf near a gate's delay.
repair_clock_inverters
unset_dont_use {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets {clk_core_port tx_clk hclk} -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -macro_clustering_max_diameter 50 -macro_clustering_size 10 -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

set_dont_use {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# The builder gives each lane tap a subtree of its own, which spread a lane's
# pins by 29 to 42 ps at SS. The subtrees are taken out, so each tap drives
# its 66 flops directly and a lane's flops see one clock edge within a few ps.
# Leaving the taps out of the builder's net list would do the same, but then
# the gated clocks are not balanced against the free ones.
proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst {*}[buffers_below [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

for {set lane 0} {$lane < 4} {incr lane} {
  set tap_net [[[$block findInst tx_lane_tap$lane] findITerm Y] getNet]
  set subtree [buffers_below $tap_net]
  foreach flop [lane_flops $lane] {
    set pin [$flop findITerm CLK]
    $pin disconnect
    $pin connect $tap_net
  }
  set nets {}
  foreach buffer $subtree {
    lappend nets [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
  }
  puts "cts: lane $lane tap drives its flops directly, [llength $subtree] subtree buffers removed"
}

# A single 66-sink net put the far flops of a lane 8 ps of wire and 12 ps of
# slew behind its toggle flop at SS. Each tap now drives six equal leaf
# buffers beside the column, each clocking the eleven flops next to it, the
# toggle flop among them like any data flop. The tap output is the lanes'
# last common point, so only a leaf buffer and a few um of wire stay unshared.
set leaves_per_lane 6
for {set lane 0} {$lane < 4} {incr lane} {
  set tap [$block findInst tx_lane_tap$lane]
  $tap swapMaster [$db findMaster BUFx12f_ASAP7_75t_SL]
  set tap_net [[$tap findITerm Y] getNet]
  set column {}
  foreach flop [lane_flops $lane] {
    lappend column [list [lindex [$flop getLocation] 1] $flop]
  }
  set column [lsort -integer -index 0 $column]
  set share [expr {[llength $column] / $leaves_per_lane}]
  for {set leaf 0} {$leaf < $leaves_per_lane} {incr leaf} {
    set group {}
    foreach entry [lrange $column [expr {$leaf * $share}] [expr {($leaf + 1) * $share - 1}]] {
      lappend group [lindex $entry 1]
    }
    set leaf_net [odb::dbNet_create $block "tx_lane_clk${lane}_$leaf"]
    $leaf_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_SL] "tx_lane_leaf${lane}_$leaf"]
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $leaf_net
    foreach flop $group {
      set pin [$flop findITerm CLK]
      $pin disconnect
      $pin connect $leaf_net
    }
    lassign [centroid $group] x y
    set x [expr {$x - 4 * [[$buffer getMaster] getWidth]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  lassign [centroid [lane_flops $lane]] x y
  $tap setLocation [expr {$x - 3 * [[$tap getMaster] getWidth]}] $y
  $tap setPlacementStatus PLACED
  puts "cts: lane $lane tap drives $leaves_per_lane leaf buffers of $share flops each"
}
global_connect
detailed_placement

# Leaf nets below a root through the tree's buffers, never through a clock
# gate: nets whose loads are register clock pins
proc leaf_nets {net {depth 0}} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(tx_lane_tap|west_[a-z0-9]+_tap)} [$inst getName]]} continue
    if {[string match {BUF*} [$master getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && $depth < 32} {
        lappend leaves {*}[leaf_nets $next [expr {$depth + 1}]]
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0} { lappend leaves $net }
  return [unique_by_name $leaves]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

foreach entry $macro_clocks {
  lassign $entry pin root
  lassign [$pin getAvgXY] -> px py
  set best NULL
  set best_distance inf
  foreach leaf [leaf_nets $root] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # A clock that served only this SRAM got no tree
  if {$best eq "NULL"} {
    $pin connect $root
    continue
  }

  # An SRAM's clock pin on a leaf net slowed that leaf by up to 40 ps at SS.
  # It gets a leaf buffer of its own at its pin, fed from the nearest leaf's
  # input net, so that it is clocked at the leaves' level. Beside the leaf
  # buffer instead, the wire to the pin gave 64 ps of slew at TT.
  set leaf_driver [net_driver $best]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "[[$pin getInst] getName]_[[$pin getMTerm] getName]_buffer"]
  set buffer_net [odb::dbNet_create $block "[[$pin getInst] getName]_[[$pin getMTerm] getName]_clock"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  $buffer setLocation [expr {$px - 2 * [[$buffer getMaster] getWidth]}] $py
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$pin getInst] getName] [[$pin getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$block getDefUnits])}]]
}

# The taps now come earlier than the other tx_clk registers. Buffers go in
# front of each tap until the lanes' mean arrival is within 15 ps of theirs.
set_propagated_clock [all_clocks]
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}
set lane_pins {}
set other_pins {}
foreach pin [all_registers -clock tx_clk -edge_triggered -clock_pins] {
  if {[regexp {^transmitter\.g_lane\\?\[\d\\?\]\.launch\.} [get_full_name $pin]]} {
    lappend lane_pins $pin
  } else {
    lappend other_pins $pin
  }
}
if {[llength $lane_pins] != 264} { error "[llength $lane_pins] lane flop clock pins found, not 264" }
for {set step 0} {$step < 12} {incr step} {
  estimate_parasitics -placement
  set lead [expr {[mean_arrival $other_pins] - [mean_arrival $lane_pins]}]
  puts [format "cts: lane taps %.1f ps ahead of the other tx_clk registers" $lead]
  if {$lead < 15.0} break
  for {set lane 0} {$lane < 4} {incr lane} {
    set tap [$block findInst tx_lane_tap$lane]
    set input [[$tap findITerm A] getNet]
    set delay [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] "tx_lane_delay${lane}_$step"]
    set delay_net [odb::dbNet_create $block "tx_lane_delay${lane}_${step}_net"]
    $delay_net setSigType CLOCK
    [$tap findITerm A] disconnect
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $delay_net
    [$tap findITerm A] connect $delay_net
    $delay setLocation {*}[$tap getLocation]
    $delay setPlacementStatus PLACED
  }
}
global_connect

# ------------------------------------------------------------------------------
# West port taps
# ------------------------------------------------------------------------------

# Each tap hangs from the clk_core root net, ahead of the tree, so that its
# registers come early; delay buffers (SLVT BUFx12f, like the tree's own
# buffers, so that the chain scales from SS to FF as the tree does; an LVT
# chain left the request registers 4 ps late at SS and 6 ps early at FF)
# then go in front of it until its
# registers' mean arrival lies at its aim against the mean of all clk_core
# registers, each taken midway between early and late as the SDC takes it.
# The last buffer is then sized, among six buffers of both threshold
# voltages whose delays span a step, to the one that comes closest to the
# aim at both corners.
# The aims below are for the final layout. The request registers sit 2 ps
# before the mean at both corners, since their hold binds, not their setup:
# at 9 ps (SS) and 3 ps (FF) after it, signoff-15's routed layout read
# +35.2 ps of setup at SS but +8.5 ps of hold at FF on rdreq_ready's
# shortest path (to issue_unit.build_seg_valid, through the port buffer and
# one AND3), the ECO then put an HB4xp67 hold buffer on rdreq_ready's
# 105 um net, and routed, that buffer cost the path 40 ps of setup (-16.7 ps,
# and the ECO check stopped the build); the same path took a hold buffer at
# the tree stage of a trial with the tap later still. The response registers
# sit 5 ps (SS) and 3 ps (FF) before the mean: on the same routed layout
# their worst setup at SS read -0.8 ps (rdrsp_data[208], whose port buffer
# drives 20 fF to the delay cell beside its register) and their worst hold
# at FF +16.3 ps, with the registers 8 and 5 ps before it.
set west_final_aims [dict create request {slow -2.0 fast -2.0}]
for {set part 0} {$part < $west_response_parts} {incr part} { dict set west_final_aims response$part {slow -5.0 fast -3.0} }
# From the tree stage to the final layout both groups drifted early against
# the mean, since placement's wire estimate and the final extraction differ
# between the taps' short trunks and the tree's: in signoff-13 the request
# group by 7.0 (SS) and 6.7 ps (FF) and the response groups by about 4.7 and
# 6.1 ps (tree stage's log against the own check on the final layout), or
# 6.0, 6.2, 6.3 and 6.8 ps between the own check at global route and on the
# final layout. The taps are set 6 ps later than their final aims.
set west_drift {slow -6.0 fast -6.0}
set west_aims [dict map {group aims} $west_final_aims {
  dict map {corner aim} $aims { expr {$aim - [dict get $west_drift $corner]} }
}]
set west_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL}

# Mean arrival of a list of register clock pins, midway between early and
# late, in ps, by corner
proc mid_arrival {pins} {
  set sums [dict create]
  foreach pin $pins {
    # Asking for the pin's arrival brings the search up to its level only,
    # which the clock pins reach in a few levels
    get_property $pin arrival_max_rise
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      if {$clock ne "clk_core"} continue
      dict for {corner time} $corners { dict lappend sums $corner $time }
    }
  }
  return [dict map {corner values} $sums {
    expr {[sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]}
  }]
}

set west_pins [dict create]
dict for {group insts} $west_groups {
  set pins {}
  foreach inst $insts { lappend pins [sta::find_pin "[$inst getName]/CLK"] }
  dict set west_pins $group $pins
}
set all_pins {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend all_pins $pin
}

# Error of a group against its aim, in ps, at the corners that the aim
# names: their mean, the largest in size, and the offsets from the mean at
# both corners
proc west_error {group} {
  set mine [mid_arrival [dict get $::west_pins $group]]
  set offsets [dict map {c t} $mine { expr {$t - [dict get $::all_mean $c]} }]
  set errors [dict values [dict map {c aim} [dict get $::west_aims $group] { expr {[dict get $offsets $c] - $aim} }]]
  return [list [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}] \
    [tcl::mathfunc::max {*}[lmap e $errors { expr {abs($e)} }]] $offsets]
}

proc add_delay {group tap index} {
  set input [[$tap findITerm A] getNet]
  set delay [odb::dbInst_create $::block [$::db findMaster BUFx12f_ASAP7_75t_SL] "west_${group}_delay$index"]
  set delay_net [odb::dbNet_create $::block "west_${group}_delay${index}_net"]
  $delay_net setSigType CLOCK
  [$tap findITerm A] disconnect
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $delay_net
  [$tap findITerm A] connect $delay_net
  $delay setLocation {*}[$tap getLocation]
  $delay setPlacementStatus PLACED
  return $delay
}

# The buffer ahead of the tap goes, and its input net drives the tap again
proc drop_delay {tap} {
  set delay [[[$tap findITerm A] getNet] getFirstOutput]
  set delay [$delay getInst]
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm Y] getNet]
  [$tap findITerm A] disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  [$tap findITerm A] connect $input
}

# The size of the chain's last buffer that comes closest to the aim at both
# corners. Each trial is estimated again, since a swapped cell's nets lose
# their estimated parasitics.
proc trim_last {group last} {
  set best [[$last getMaster] getName]
  estimate_parasitics -placement
  set best_error [lindex [west_error $group] 1]
  foreach name $::west_buffers {
    $last swapMaster [$::db findMaster $name]
    estimate_parasitics -placement
    set trial [lindex [west_error $group] 1]
    puts [format "cts: west %s last delay buffer %s: %.1f ps from its aim at worst" $group $name $trial]
    if {$trial < $best_error} {
      set best $name
      set best_error $trial
    }
  }
  $last swapMaster [$::db findMaster $best]
  return [list $best $best_error]
}

# Every tap goes onto the root net before any is set. Set one at a time with
# the others still where the builder had put them, each tap that followed
# loaded the root net with another long branch and made the ones set before
# it later (signoff-08: the request registers by 19.8 ps at FF).
foreach group [dict keys $west_aims] {
  set tap [$block findInst west_${group}_tap]
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $root_net
}

# The mean is measured again before each group, and a second pass sizes the
# last buffer again where a later group's chain moved an earlier one
set west_chains [dict create]
foreach pass {1 2} {
  dict for {group aim} $west_aims {
    set tap [$block findInst west_${group}_tap]
    estimate_parasitics -placement
    set all_mean [mid_arrival $all_pins]
    lassign [west_error $group] error worst offsets
    if {$pass == 2} {
      set chain [dict get $west_chains $group]
      if {$worst > 2.0 && [llength $chain]} {
        lassign [trim_last $group [lindex $chain end]] master worst
        puts [format "cts: west %s last delay buffer sized again to %s: %.1f ps from its aim at worst" $group $master $worst]
      }
      continue
    }
    puts [format "cts: west %s tap on the root: %+.1f ps from its aim (slow %+.1f, fast %+.1f)" $group $error \
      [dict get $offsets slow] [dict get $offsets fast]]
    # One delay buffer gives the step; whole steps follow while they fall
    # short of the aim
    set chain {}
    set step_delay 0.0
    while {$error < 0 && [llength $chain] < 24} {
      set count [expr {$step_delay > 0 ? max(1, int(floor(-$error / $step_delay))) : 1}]
      set before $error
      for {set k 0} {$k < $count} {incr k} { lappend chain [add_delay $group $tap [llength $chain]] }
      estimate_parasitics -placement
      lassign [west_error $group] error worst offsets
      puts [format "cts: west %s tap behind %d delay buffers: %+.1f ps from its aim" $group [llength $chain] $error]
      set step_delay [expr {($error - $before) / $count}]
      if {$step_delay <= 0} { error "cts: a delay buffer ahead of the west $group tap added no delay" }
    }
    if {$error < 0} { error "cts: west $group tap still [format %.1f $error] ps early after [llength $chain] delay buffers" }
    # The first buffer also takes the tap's load off the long root branch,
    # so it adds less than the rest and the step it gives overshoots: the
    # chain is shortened again while it is more than a step late
    while {[llength $chain] > 1 && $error > $step_delay} {
      drop_delay $tap
      set chain [lrange $chain 0 end-1]
      estimate_parasitics -placement
      lassign [west_error $group] error worst offsets
      puts [format "cts: west %s tap behind %d delay buffers: %+.1f ps from its aim" $group [llength $chain] $error]
    }
    # The chain's last buffer is sized to the aim, and so is the last of a
    # chain one buffer shorter (or the bare tap); the closer of the two stays.
    # A tap that is late on the root net already keeps no chain; the own
    # check of the west ports judges it.
    if {![llength $chain]} {
      puts [format "cts: west %s tap late on the root net, by %+.1f ps" $group $error]
      dict set west_chains $group {}
      continue
    }
    lassign [trim_last $group [lindex $chain end]] long_master long_error
    if {$long_error <= 2.0} {
      estimate_parasitics -placement
      lassign [west_error $group] error worst offsets
      puts [format "cts: west %s tap behind %d delay buffers (last %s): %.1f ps from its aim at worst (slow %+.1f, fast %+.1f)" \
        $group [llength $chain] $long_master $worst [dict get $offsets slow] [dict get $offsets fast]]
      dict set west_chains $group $chain
      continue
    }
    drop_delay $tap
    set chain [lrange $chain 0 end-1]
    if {[llength $chain]} {
      lassign [trim_last $group [lindex $chain end]] short_master short_error
    } else {
      estimate_parasitics -placement
      set short_error [lindex [west_error $group] 1]
    }
    if {$short_error > $long_error} {
      if {[llength $chain]} { [lindex $chain end] swapMaster [$db findMaster BUFx12f_ASAP7_75t_SL] }
      lappend chain [add_delay $group $tap [llength $chain]]
      [lindex $chain end] swapMaster [$db findMaster $long_master]
    }
    estimate_parasitics -placement
    lassign [west_error $group] error worst offsets
    set last [expr {[llength $chain] ? [[[lindex $chain end] getMaster] getName] : "none"}]
    puts [format "cts: west %s tap behind %d delay buffers (last %s): %.1f ps from its aim at worst (slow %+.1f, fast %+.1f)" \
      $group [llength $chain] $last $worst [dict get $offsets slow] [dict get $offsets fast]]
    dict set west_chains $group $chain
  }
}

# Final offsets of every group against the mean
estimate_parasitics -placement
set all_mean [mid_arrival $all_pins]
dict for {group aim} $west_aims {
  lassign [west_error $group] error worst offsets
  puts [format "cts: west %s registers %.1f ps from their aim at worst (slow %+.1f, fast %+.1f)" $group $worst \
    [dict get $offsets slow] [dict get $offsets fast]]
}
global_connect

set_placement_padding -global -left 0 -right 0
detailed_placement

write_db $build/cts/6_tree.odb

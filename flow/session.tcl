# ==============================================================================
# session.tcl : libraries, constraints and wire models after the tree
# ==============================================================================

# Both corners are loaded for repair. The lane pin window is judged one corner
# at a time by sign-off, since a forwarded clock's latency mixes corners here.
set ::flow_corners {slow fast}
define_corners {*}$::flow_corners
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  M4-$::env(MAX_ROUTING_LAYER)
# Repair may resize scan flops and clock gates among their own kind, and use
# the HB delay cells for hold, which the platform's *xp* pattern bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC counts the port budgets from the register nearest the clock's mean
# arrival, which it picks when it is read. Sign-off reads the parasitics
# first, so each stage calls this once its parasitics are in place (read
# from a SPEF or estimated). Read before them, as until release 1.0, the
# pick rested on clock nets without wires: in a build of release 1.0's
# flow, the register so picked clocked 31.7 ps after the mean at SS and
# 19.1 ps at FF once the tree's wires were estimated (tree stage), so
# repair worked to other port budgets than sign-off's.
proc session_constraints {} {
  set ::clock_tree_built 1
  read_sdc constraints/txseg_func.sdc

  # Free the test straps, which repair skips while they are constant, and cut
  # their paths instead. The sign-off modes hold them by case analysis.
  foreach strap {scan_en test_mode} {
    unset_case_analysis [get_ports $strap]
    set_false_path -from [get_ports $strap]
  }
  set_propagated_clock [all_clocks]

  # The lane outputs are matched by construction: each pin has its own launch
  # flop on its lane's clock tap and one port buffer. Their window is judged
  # one corner at a time, so repair here, with both corners loaded and the
  # forwarded clocks' latencies mixed, keeps off them.
  set_false_path -to [get_ports {tx_data* tx_valid*}]
}

# ------------------------------------------------------------------------------
# Lane pins
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![regexp {^tx_(data\d|valid|fclk)} [$bterm getName]]} continue
  set port_net [$bterm getNet]
  $port_net setDoNotTouch 1
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set buffer [$iterm getInst]
    $buffer setDoNotTouch 1
    set launch_net [[$buffer findITerm A] getNet]
    $launch_net setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match tx_lane_clk* [$net getName]]} { $net setDoNotTouch 1 }
}
foreach inst [$block getInsts] {
  if {[regexp {^tx_lane_(tap|leaf)} [$inst getName]]} { $inst setDoNotTouch 1 }
}

# The launch flops stay free, since hold repair on their inputs fails
# (RSZ-3009) when their pins are untouchable. A repair that resized one is
# undone here, because the lane window rests on their kind.
proc restore_launch_flops {} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^transmitter\.g_lane\\?\[\d\\?\]\.launch\.} [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "SDFHx4_ASAP7_75t_SL"} {
      $inst swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_SL]
      incr restored
    }
  }
  puts "session: $restored lane launch flops restored to SDFHx4_ASAP7_75t_SL"
}

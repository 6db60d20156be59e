# ==============================================================================
# scan.tcl : scan flops and location-ordered chains of txseg
# ==============================================================================

set build $::env(BUILD)
read_db $build/pdn/3_pdn.odb
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# scan_replace crashes on this kit, so each DFFHQN is rebuilt as the SDFH of the
# same drive and flavour under the same name. SDFH has only QN, as DFFHQN does,
# so the function is unchanged and every chain inverts at each stage.
set flops {}
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive flavour]} continue
  set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  lappend flops $flop
}
puts "scan: [llength $flops] flops replaced by scan flops"

set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    lappend others "[$inst getName] ([$master getName])"
  }
}
if {[llength $others]} { error "registers with no scan twin: [lrange $others 0 9]" }

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# The net's driver through buffers, inverters and clock gates, as a port name
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

foreach flop $flops {
  set clock [source_port [[$flop findITerm CLK] getNet]]
  dict lappend domain $clock $flop
  dict set clock_of $flop $clock
}
dict for {clock members} $domain {
  puts "scan: [llength $members] flops on [expr {$clock eq {} ? {no port clock} : $clock}]"
}

# A synchronizer's first stage takes its D straight from another domain's
# register or from a raw reset, and must not end a chain
proc d_source_flop {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set first_stages {}
foreach flop $flops {
  set source [d_source_flop $flop]
  if {$source eq ""} continue
  if {$source in {rst_core_n hresetn tx_rst_n}} {
    lappend first_stages $flop
  } elseif {[dict exists $clock_of $source] && [dict get $clock_of $source] ne [dict get $clock_of $flop]} {
    lappend first_stages $flop
  }
}
puts "scan: [llength $first_stages] synchronizer first stages"

# ------------------------------------------------------------------------------
# Placement for ordering
# ------------------------------------------------------------------------------

global_placement -density $::env(PLACE_DENSITY)

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

proc location {inst axis} {
  set box [$inst getBBox]
  return [expr {$axis eq "x" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
}

proc by_location {axis insts} {
  set keyed {}
  foreach inst $insts { lappend keyed [list [location $inst $axis] [$inst getName] $inst] }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] { lappend sorted [lindex $item 2] }
  return $sorted
}

# Each domain's chains take equal columns of its flops, west to east. A chain
# runs north through the west half of its column and back south through the
# east half, so both ends lie near the scan pins on the south edge.
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
dict for {clock members} $domain {
  if {$clock ni $chain_clocks} { error "no chain for the [llength $members] flops on '$clock'" }
}
foreach clock [lsort -unique $chain_clocks] {
  set indices [lsearch -all -exact $chain_clocks $clock]
  set members [by_location x [dict get $domain $clock]]
  set count [llength $indices]
  for {set column 0} {$column < $count} {incr column} {
    set first [expr {$column * [llength $members] / $count}]
    set last  [expr {($column + 1) * [llength $members] / $count - 1}]
    set part  [lrange $members $first $last]
    set half  [expr {[llength $part] / 2}]
    set order [concat [by_location y [lrange $part 0 [expr {$half - 1}]]] \
                      [lreverse [by_location y [lrange $part $half end]]]]

    # Move a synchronizer's first stage off the chain's end
    set end [expr {[llength $order] - 1}]
    while {[lindex $order $end] in $first_stages} { incr end -1 }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    dict set chains [lindex $indices $column] $order
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create $::block [$flop getName]_scan] }
  return [$iterm getNet]
}

set enable [port_net scan_en]
foreach flop $flops {
  [$flop findITerm SE] connect $enable
}

set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-5s %-9s %6s  %-50s %s" chain clock length first last]
dict for {index order} [lsort -stride 2 -integer -index 0 $chains] {
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # scan_out is tied low in the RTL and stays low in operation: the chain's
  # last flop holds no reset, so it leaves through an AND with test_mode.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$bterm getNet]
  $bterm disconnect
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate$index"]
  set gated_net [odb::dbNet_create $block "scan_out_gated$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [port_net test_mode]
  [$gate findITerm Y] connect $gated_net
  $bterm connect $gated_net
  $gate setLocation {*}[[lindex $order end] getLocation]
  $gate setPlacementStatus PLACED
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set sinks 0
    foreach iterm [$tie_net getITerms] { if {[$iterm isInputSignal]} { incr sinks } }
    if {!$sinks} {
      foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie_net
    }
  }

  puts $report [format "%-5d %-9s %6d  %-50s %s" $index [lindex $chain_clocks $index] [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

file mkdir $build/scan
write_db $build/scan/4_scan.odb

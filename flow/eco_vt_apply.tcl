# ==============================================================================
# eco_vt_apply.tcl : threshold-voltage swaps chosen by eco_vt.tcl
# ==============================================================================

set build $::env(BUILD)
read_db $build/eco/8_eco.odb

set block [ord::get_db_block]
proc unrouted {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr count }
  }
  return $count
}
set unrouted_before [unrouted]

set swaps [open $build/eco/vt_swaps.txt]
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "eco_vt_apply: no $name or $master_name" }
  $inst swapMaster $master
  puts "eco_vt_apply: $name is $master_name"
}
close $swaps

if {[unrouted] != $unrouted_before} {
  error "eco_vt_apply: [expr {[unrouted] - $unrouted_before}] nets lost their wires"
}
write_db $build/eco/8_eco_vt.odb

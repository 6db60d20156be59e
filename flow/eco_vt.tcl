# ==============================================================================
# eco_vt.tcl : threshold-voltage swaps on the routed txseg
# ==============================================================================

# Setup misses that the ECO's routing leaves are mended by swapping cells on
# their paths to their SLVT twins, which need no routing. In signoff-04 the
# ECO's hold buffer on rdreq_ready, an HB4xp67 chosen before its net was
# routed, left -17.4 ps of setup at SS and +71.1 ps of hold at FF.
set build $::env(BUILD)
read_db $build/eco/8_eco.odb
set_thread_count $::env(NUM_CORES)
source flow/session.tcl
source flow/reports.tcl

set block   [ord::get_db_block]
set reports $build/reports

foreach corner $::flow_corners {
  read_spef -corner $corner $build/eco/8_eco.spef
}
session_constraints

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

# Clocked cells and clock drivers stay as they are, so that the trees keep
# their delays
set clocked [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] { dict set clocked [[$iterm getInst] getName] 1 }
}

puts "eco_vt: before: worst setup slack [format %.1f [worst_slack -max]] ps, worst hold slack [format %.1f [worst_slack -min]] ps"

# Every LVT cell on a path with less than 5 ps of setup slack at SS takes
# its SLVT twin, which has the same layout but for the implant, so nothing
# is routed again. The swaps are made in a session of their own
# (eco_vt_apply.tcl): here a swap runs through the global router's database
# callback, which crashes, or with an incremental global route open takes
# the wires off the cell's nets.
# Every cell is named as the database names it. The database keeps the
# netlist's escapes in a bus bit's name (response_data\[475\]$_DFF_P_) and
# STA's full name drops them (response_data[475]$_DFF_P_), so findInst on
# STA's name returns NULL: a clean build of release 1.0's flow stopped here
# on such a cell. A pin's cell is therefore taken from STA's object and
# turned into the database's instance directly.
proc db_inst_of {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco_vt: no database instance for the cell of pin [get_full_name $pin]"
  }
  return $inst
}

set swaps [dict create]
foreach path [find_timing_paths -corner slow -path_delay max -slack_max 5 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [db_inst_of $pin]
    set name [$inst getName]
    if {[dict exists $clocked $name] || [dict exists $swaps $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master - stem]} continue
    set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$inst isDoNotTouch]} continue
    dict set swaps $name [$twin getName]
  }
}
# A clocked cell keeps its master, with one exception: the capture flop of a
# path that misses setup at SS takes its SLVT twin too. Its setup time is
# shorter (SDFHx1 at SS, signoff-05's worst path: 30.8 ps against 23.6 ps),
# and its clock pin adds 0.014 fF to the leaf net (0.462 against 0.476 fF).
# In signoff-05 the ECO's hold buffer on rdreq_ready left -39.3 ps; the
# swaps above brought it to -1.6 ps, and the flop's twin to +5.0 ps, with
# the flop's own hold checks at +48.5 ps (D) and +30.6 ps (SI) at FF.
foreach path [find_timing_paths -corner slow -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  set inst [db_inst_of $pin]
  set name [$inst getName]
  if {[dict exists $swaps $name]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master - stem]} continue
  set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$inst isDoNotTouch]} continue
  dict set swaps $name [$twin getName]
}

set list [open $build/eco/vt_swaps.txt w]
dict for {name twin} $swaps {
  puts "eco_vt: $name takes $twin"
  puts $list [list $name $twin]
}
close $list
puts "eco_vt: [dict size $swaps] cells to swap"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

stage_reports eco_vt

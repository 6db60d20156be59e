# ==============================================================================
# slot_latency_sdf.tcl : netlist and SDF of one corner
# ==============================================================================

foreach name {DATABASE SPEF CORNER_LIBS SDF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}

read_db $::env(DATABASE)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Propagated clocks give the clock pins their real slews
set ::clock_tree_built 1
read_sdc constraints/txseg_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Icarus splits SDF instance paths at every dot, escaped or not, so every
# instance name outside [A-Za-z0-9_] is made plain before anything is written.
set block [ord::get_db_block]
set taken [dict create]
foreach inst [$block getInsts] {
  dict set taken [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    continue
  }
  set plain [regsub -all {[^A-Za-z0-9_]} $name _]
  while {[dict exists $taken $plain]} {
    append plain _
  }
  dict set taken $plain 1
  $inst rename $plain
}

# Fill, tap and decap cells carry no logic and have no simulation view
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
}
write_sdf -divider . -digits 3 $::env(SDF)

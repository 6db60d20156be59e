# ==============================================================================
# handoff_check_netlist.tcl : read back the physical netlist of txseg
# ==============================================================================

set handoff $::env(HANDOFF)
set lefs    $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
read_lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lefs/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Linked against the LEF alone, as a layout tool reads it, so no cell has a
# Liberty view here
suppress_message ORD 2011
read_verilog $handoff/txseg_physical.v
link_design txseg

# Every cell on both supplies
set block [ord::get_db_block]
set physical 0
set macros   0
set open     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { incr physical }
  if {[$master isBlock]} { incr macros }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
set total [llength [$block getInsts]]
puts "physical netlist: $total instances, $physical fill, decap and tap, $macros macros, $open supply pins open"
puts "physical netlist: [expr {$total - $physical}] instances with a function"
if {$open > 0} { error "$open supply pins are not connected" }
if {$physical == 0} { error "the netlist holds no fill, decap or tap cell" }

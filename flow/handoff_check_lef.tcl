# ==============================================================================
# handoff_check_lef.tcl : read back the txseg abstract in a test top
# ==============================================================================

set handoff $::env(HANDOFF)
set lefs    $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
read_lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $handoff/txseg.lef

# The block's model beside its abstract, as a placement tool reads them
read_liberty $handoff/txseg_SS.lib

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

set master [[ord::get_db] findMaster txseg]
if {$master eq "NULL"} { error "txseg.lef holds no macro txseg" }
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts [format "abstract: %s %s, %.3f x %.3f um, %d pins" [$master getName] [$master getType] $width $height \
  [llength [$master getMTerms]]]
if {[$master getType] ne "BLOCK"} { error "txseg is not a block" }

# Supply pins on M7
foreach {supply type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} { error "no $type pin $supply" }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M7"} { incr shapes }
    }
  }
  puts "abstract: $supply $type, $shapes shapes on M7"
  if {$shapes == 0} { error "$supply has no shape on M7" }
}

# ------------------------------------------------------------------------------
# Test top
# ------------------------------------------------------------------------------

# The block sits in a larger die, and the chip's M8 and M9 grid joins its M7
# pins through a macro grid
set netlist [file join $::env(HANDOFF_CHECK) handoff_top.v]
set out [open $netlist w]
puts $out "module handoff_top ();\n  txseg block ();\nendmodule"
close $out
read_verilog $netlist
link_design handoff_top

initialize_floorplan -die_area {0 0 200 290} -core_area {10.044 10.26 189.972 279.99} -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
place_macro -macro_name block -location {25.92 30.24} -orientation R0

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name chip -starts_with POWER
add_pdn_stripe -grid chip -layer M8 -width 1.6 -spacing 2.0 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid chip -layer M9 -width 1.6 -spacing 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid chip -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -macro -name block -instances block -starts_with POWER
add_pdn_connect -grid block -layers {M7 M8}
pdngen

# Cuts from the chip's M8 onto the block's M7 pins
set block [ord::get_db_block]
set outline [[$block findInst block] getBBox]
foreach supply {VDD VSS} {
  set cuts 0
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getBottomLayer] getName] ne "M7"} continue
      if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax]
          && [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} { incr cuts }
    }
  }
  puts "test top: $supply, $cuts vias from M8 onto the block's M7 pins"
  if {$cuts == 0} { error "the chip grid does not reach $supply" }
}

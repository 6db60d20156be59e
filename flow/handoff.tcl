# ==============================================================================
# handoff.tcl : abstract and netlists of txseg for chip integration
# ==============================================================================

set build   $::env(BUILD)
set handoff $::env(HANDOFF)
read_db $build/final/8_final.odb
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the block uses is blocked over its whole outline. The M7
# supply straps are pins inside that blockage, which the chip joins from M8.
write_abstract_lef -bloat_occupied_layers $handoff/txseg.lef

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $handoff/txseg.v
write_verilog -include_pwr_gnd $handoff/txseg_physical.v

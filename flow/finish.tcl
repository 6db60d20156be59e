# ==============================================================================
# finish.tcl : fill, final database, netlist and parasitics of txseg
# ==============================================================================

set build $::env(BUILD)
read_db $build/eco/8_eco_vt.odb
set_thread_count $::env(NUM_CORES)
source flow/session.tcl
source flow/reports.tcl

set reports $build/reports
set results $::env(ORFS_RESULTS)
file mkdir $reports $build/final $results

# The V1 obstructions that guided routing (via_guard.tcl) leave the database
source flow/via_guard.tcl
remove_routing_obstructions [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

# Fill of both threshold voltages in use, since a gap is filled with its
# neighbours' implant
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement
source flow/supplies.tcl
connect_supplies [ord::get_db_block]
check_supplies [ord::get_db_block]

write_db $build/final/8_final.odb

# ------------------------------------------------------------------------------
# Exports
# ------------------------------------------------------------------------------

write_def $results/6_final.def
# Fill, decap and tap cells have no function and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog $build/final/8_final.v -remove_cells $physical

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------

source flow/extract.tcl
extract_to_spef $build/final/8_final.spef
read_spef -corner slow $build/final/8_final.spef
read_spef -corner fast $build/final/8_final.spef
session_constraints
stage_reports final

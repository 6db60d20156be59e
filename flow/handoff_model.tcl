# ==============================================================================
# handoff_model.tcl : Liberty timing model of txseg at one corner
# ==============================================================================

set build   $::env(BUILD)
set handoff $::env(HANDOFF)
set corner  $::env(HANDOFF_CORNER)
set_thread_count $::env(NUM_CORES)

# One corner a session, since with both loaded the fast model takes the slow
# corner's clock-to-output times
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env([dict get {SS SLOW_LIBS FF FAST_LIBS} $corner]) {
  read_liberty $lib
}
read_db $build/final/8_final.odb

# ------------------------------------------------------------------------------
# Functional constraints
# ------------------------------------------------------------------------------

# write_timing_model adds the clock port's driving cell to every arc, so the
# sign-off constraints are read with set_driving_cell ignored. Port delays,
# loads and derates are set aside by the model writer itself.
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc constraints/txseg_func.sdc
set_propagated_clock [all_clocks]

# A forwarded clock has its own output port as source, which would give that
# port an arc from itself. Without the generated clocks each tx_fclk pin keeps
# its arc from tx_clk, and the chip declares the clocks on the block's pins.
delete_generated_clock [get_clocks tx_fclk*]

# The parasitics follow the constraints, so that no net keeps a model reduced
# before them
read_spef $build/final/8_final.spef

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name txseg_$corner -cell_name txseg $handoff/txseg_$corner.lib

# ==============================================================================
# netlist.tcl : gate-level netlist of a txseg database
# ==============================================================================

# Fill, tap and decap cells carry no logic and have no simulation view
read_db $::env(DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

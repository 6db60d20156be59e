# ==============================================================================
# eco_extract.tcl : parasitics of the routed txseg, for the ECO
# ==============================================================================

# A session of its own, which writes no database, so that the ECO routes on
# the database exactly as detailed routing left it
set build $::env(BUILD)
read_db $build/route/8_route.odb
source flow/extract.tcl
file mkdir $build/eco
extract_to_spef $build/eco/route.spef

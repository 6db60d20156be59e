# ==============================================================================
# extract.tcl : parasitic extraction of the routed txseg
# ==============================================================================

# Cut layers take the platform's via resistances (setRC.tcl), with V9 at
# V8's figure, as sign-off's extraction sets them
set ::via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# The kit has one set of extraction rules, read for each corner. A session
# that has extracted doesn't route afterwards. On signoff-03's routed
# database, the ECO's first detailed-routing pass met 754,885 violations at
# 30% of the block after extracting in the same session, and 54 with the
# parasitics read from a session of its own.
proc extract_to_spef {spef} {
  set tech [ord::get_db_tech]
  dict for {name ohms} $::via_ohms {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "extract: no cut layer $name" }
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
}

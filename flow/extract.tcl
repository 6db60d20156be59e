# ==============================================================================
# extract.tcl : parasitic extraction of the routed txseg
# ==============================================================================

# The kit's technology LEF gives its cut layers no resistance, so OpenRCX
# alone leaves every via at 0 ohm. The platform's wire model (setRC.tcl)
# gives V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2 and V8 6.3; V9 takes
# V8's figure. Without them the extraction of signoff-03's routed database
# found 4 slew misses where sign-off's found 66 (up to 408 ps on scan-enable
# pins of 84-load nets), so the cut layers get these values before every
# extraction.
set ::via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# The kit has one set of extraction rules, read for each corner. The ECO
# routes in a session that has not extracted, since signoff-03's ECO, which
# extracted in the same session first, met 1.66 million violations in its
# first detailed-routing pass.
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

name,figure,value
txseg,bench_slot_cycles,36
txseg,bench_slot_sync_latency_cycles,3
txseg,cell_area_um2,10383.4
txseg,core_area_um2,32362
txseg,die_area_um2,33165.5
txseg,die_aspect,1.59184
txseg,excepted_endpoints,5414
txseg,exceptions,10
txseg,hold_slack_ns,-0.003959
txseg,max_delays_ns,9.59359
txseg,multicycles,-1
txseg,period_ns,0.888889
txseg,power_mw,81.3614
txseg,setup_slack_ns,0.009263
txseg,synth_cells,50365
txseg,timed_endpoints,62312
txseg,wire_length_um,461302

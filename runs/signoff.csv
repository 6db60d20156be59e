name,figure,value
txseg,bench_slot_cycles,36
txseg,bench_slot_sync_latency_cycles,3
txseg,cell_area_um2,10584.9
txseg,core_area_um2,32311.4
txseg,die_area_um2,33114.1
txseg,excepted_endpoints,5452
txseg,exceptions,10
txseg,hold_slack_ns,-0.007171
txseg,max_delays_ns,9.59359
txseg,multicycles,-1
txseg,period_ns,0.888889
txseg,power_mw,73.9531
txseg,setup_slack_ns,-0.006285
txseg,synth_cells,50052
txseg,timed_endpoints,61226
txseg,wire_length_um,484437

name,figure,value
txseg,bench_slot_cycles,36
txseg,bench_slot_sync_latency_cycles,3
txseg,cell_area_um2,10483
txseg,core_area_um2,32311.4
txseg,die_area_um2,33114.1
txseg,die_aspect,1.59057
txseg,excepted_endpoints,6490
txseg,exceptions,10
txseg,hold_slack_ns,0.006257
txseg,max_delays_ns,9.59359
txseg,multicycles,-1
txseg,period_ns,0.888889
txseg,power_mw,81.4793
txseg,setup_slack_ns,0.009582
txseg,synth_cells,50458
txseg,timed_endpoints,62318
txseg,wire_length_um,462918

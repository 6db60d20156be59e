name,figure,value
txseg,bench_slot_cycles,36
txseg,bench_slot_sync_latency_cycles,3
txseg,cell_area_um2,10546.6
txseg,core_area_um2,32311.4
txseg,die_area_um2,33114.1
txseg,die_aspect,1.59057
txseg,excepted_endpoints,6482
txseg,exceptions,10
txseg,hold_slack_ns,0.00476
txseg,max_delays_ns,9.59359
txseg,multicycles,-1
txseg,period_ns,0.888889
txseg,power_mw,82.0829
txseg,setup_slack_ns,0.009504
txseg,synth_cells,50331
txseg,timed_endpoints,62440
txseg,wire_length_um,472594

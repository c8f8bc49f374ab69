name,figure,value
kvb_centre,bench_block_fill_cycles,64
kvb_centre,bench_lanes,8
kvb_centre,bench_latency_cycles,101
kvb_centre,bench_pair_cycles,32
kvb_centre,cell_area_um2,4185.51
kvb_centre,core_area_um2,11048.1
kvb_centre,die_area_um2,11444.4
kvb_centre,excepted_endpoints,0
kvb_centre,exceptions,2
kvb_centre,hold_slack_ns,0.007138
kvb_centre,period_ns,1.111
kvb_centre,power_mw,6.62305
kvb_centre,setup_slack_ns,0.027338
kvb_centre,synth_cells,20054
kvb_centre,timed_endpoints,25522
kvb_centre,wire_length_um,157799
kvb_slice,bench_block_fill_cycles,64
kvb_slice,bench_lanes,8
kvb_slice,bench_latency_cycles,101
kvb_slice,bench_pair_cycles,32
kvb_slice,cell_area_um2,7427.26
kvb_slice,core_area_um2,21681.2
kvb_slice,die_area_um2,22032
kvb_slice,excepted_endpoints,0
kvb_slice,exceptions,2
kvb_slice,hold_slack_ns,0.004329
kvb_slice,period_ns,1.111
kvb_slice,power_mw,63.0268
kvb_slice,setup_slack_ns,0.001565
kvb_slice,synth_cells,48413
kvb_slice,timed_endpoints,29800
kvb_slice,wire_length_um,387637

name,figure,value
kvb_slice,bench_block_fill_cycles,64
kvb_slice,bench_lanes,8
kvb_slice,bench_latency_cycles,100
kvb_slice,bench_pair_cycles,32
kvb_slice,cell_area_um2,7353.61
kvb_slice,core_area_um2,21706.4
kvb_slice,die_area_um2,22050
kvb_slice,excepted_endpoints,0
kvb_slice,exceptions,2
kvb_slice,hold_slack_ns,0.003753
kvb_slice,period_ns,1.111
kvb_slice,power_mw,62.8986
kvb_slice,setup_slack_ns,0.001727
kvb_slice,synth_cells,48413
kvb_slice,timed_endpoints,29800
kvb_slice,wire_length_um,390691

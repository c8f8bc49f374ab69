name,figure,value
kvb_centre,bench_block_fill_cycles,64
kvb_centre,bench_lanes,8
kvb_centre,bench_latency_cycles,102
kvb_centre,bench_pair_cycles,32
kvb_centre,cell_area_um2,3999.13
kvb_centre,core_area_um2,10727.9
kvb_centre,die_area_um2,11113.2
kvb_centre,excepted_endpoints,0
kvb_centre,exceptions,2
kvb_centre,hold_slack_ns,0.008797
kvb_centre,period_ns,1.111
kvb_centre,power_mw,6.20542
kvb_centre,setup_slack_ns,0.02806
kvb_centre,synth_cells,20301
kvb_centre,timed_endpoints,25582
kvb_centre,wire_length_um,153398
kvb_centre_functional,bench_block_fill_cycles,64
kvb_centre_functional,bench_lanes,8
kvb_centre_functional,bench_latency_cycles,102
kvb_centre_functional,bench_pair_cycles,32
kvb_centre_functional,cell_area_um2,4005.51
kvb_centre_functional,core_area_um2,10727.9
kvb_centre_functional,die_area_um2,11113.2
kvb_centre_functional,excepted_endpoints,0
kvb_centre_functional,exceptions,2
kvb_centre_functional,hold_slack_ns,0.008795
kvb_centre_functional,period_ns,1.111
kvb_centre_functional,power_mw,6.20693
kvb_centre_functional,setup_slack_ns,0.027349
kvb_centre_functional,synth_cells,20454
kvb_centre_functional,timed_endpoints,25582
kvb_centre_functional,wire_length_um,154036
kvb_slice,bench_block_fill_cycles,64
kvb_slice,bench_lanes,8
kvb_slice,bench_latency_cycles,102
kvb_slice,bench_pair_cycles,32
kvb_slice,cell_area_um2,7349.44
kvb_slice,core_area_um2,20350
kvb_slice,die_area_um2,20687
kvb_slice,excepted_endpoints,0
kvb_slice,exceptions,2
kvb_slice,hold_slack_ns,0.011409
kvb_slice,period_ns,1.111
kvb_slice,power_mw,62.5091
kvb_slice,setup_slack_ns,0.004563
kvb_slice,synth_cells,48413
kvb_slice,timed_endpoints,29800
kvb_slice,wire_length_um,377535
kvb_slice_functional,bench_block_fill_cycles,64
kvb_slice_functional,bench_lanes,8
kvb_slice_functional,bench_latency_cycles,102
kvb_slice_functional,bench_pair_cycles,32
kvb_slice_functional,cell_area_um2,7350.32
kvb_slice_functional,core_area_um2,20350
kvb_slice_functional,die_area_um2,20687
kvb_slice_functional,excepted_endpoints,0
kvb_slice_functional,exceptions,2
kvb_slice_functional,hold_slack_ns,0.011409
kvb_slice_functional,period_ns,1.111
kvb_slice_functional,power_mw,62.5113
kvb_slice_functional,setup_slack_ns,0.004562
kvb_slice_functional,synth_cells,48304
kvb_slice_functional,timed_endpoints,29802
kvb_slice_functional,wire_length_um,377735
kvb_top,bench_block_fill_cycles,64
kvb_top,bench_lanes,8
kvb_top,bench_latency_cycles,102
kvb_top,bench_pair_cycles,32
kvb_top,cell_area_um2,4911.46
kvb_top,core_area_um2,219935
kvb_top,die_area_um2,221112
kvb_top,excepted_endpoints,0
kvb_top,exceptions,2
kvb_top,hold_slack_ns,0.007924
kvb_top,pair_cycles_times_lanes,256
kvb_top,period_ns,1.111
kvb_top,power_mw,519.149
kvb_top,setup_slack_ns,0.004729
kvb_top,synth_cells,19620
kvb_top,timed_endpoints,37898
kvb_top,wire_length_um,912940
kvb_top_clock_window,bench_block_fill_cycles,64
kvb_top_clock_window,bench_lanes,8
kvb_top_clock_window,bench_latency_cycles,102
kvb_top_clock_window,bench_pair_cycles,32
kvb_top_clock_window,cell_area_um2,4915.33
kvb_top_clock_window,core_area_um2,219935
kvb_top_clock_window,die_area_um2,221112
kvb_top_clock_window,excepted_endpoints,0
kvb_top_clock_window,exceptions,2
kvb_top_clock_window,hold_slack_ns,0.006135
kvb_top_clock_window,pair_cycles_times_lanes,256
kvb_top_clock_window,period_ns,1.111
kvb_top_clock_window,power_mw,519.149
kvb_top_clock_window,setup_slack_ns,0.004729
kvb_top_clock_window,synth_cells,19620
kvb_top_clock_window,timed_endpoints,37898
kvb_top_clock_window,wire_length_um,912974
kvb_top_functional,bench_block_fill_cycles,64
kvb_top_functional,bench_lanes,8
kvb_top_functional,bench_latency_cycles,102
kvb_top_functional,bench_pair_cycles,32
kvb_top_functional,cell_area_um2,4915.59
kvb_top_functional,core_area_um2,219935
kvb_top_functional,die_area_um2,221112
kvb_top_functional,excepted_endpoints,0
kvb_top_functional,exceptions,2
kvb_top_functional,hold_slack_ns,0.006272
kvb_top_functional,pair_cycles_times_lanes,256
kvb_top_functional,period_ns,1.111
kvb_top_functional,power_mw,519.168
kvb_top_functional,setup_slack_ns,0.004729
kvb_top_functional,synth_cells,19784
kvb_top_functional,timed_endpoints,37898
kvb_top_functional,wire_length_um,913072

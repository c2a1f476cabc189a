name,figure,value
bb_band-base,bench_aligned_dumps,384
bb_band-base,bench_code_dropped,131
bb_band-base,bench_code_dropped_after_burst,131
bb_band-base,bench_code_dropped_before_burst,51
bb_band-base,bench_code_served,2119
bb_band-base,bench_code_served_after_burst,399
bb_band-base,bench_code_served_before_burst,234
bb_band-base,bench_lanes,3
bb_band-base,bench_sustained_channels,192
bb_band-base,cell_area_um2,5455.35
bb_band-base,core_area_um2,13631
bb_band-base,die_area_um2,14150.8
bb_band-base,excepted_endpoints,0
bb_band-base,exceptions,2
bb_band-base,hold_slack_ns,0.006745
bb_band-base,period_ns,0.9775
bb_band-base,power_mw,29.1303
bb_band-base,setup_slack_ns,0.040144
bb_band-base,synth_cells,29131
bb_band-base,timed_endpoints,37998
bb_band-base,wire_length_um,213901
bb_band-eco,bench_aligned_dumps,384
bb_band-eco,bench_code_dropped,131
bb_band-eco,bench_code_dropped_after_burst,131
bb_band-eco,bench_code_dropped_before_burst,51
bb_band-eco,bench_code_served,2119
bb_band-eco,bench_code_served_after_burst,399
bb_band-eco,bench_code_served_before_burst,234
bb_band-eco,bench_lanes,3
bb_band-eco,bench_sustained_channels,192
bb_band-eco,cell_area_um2,5458.46
bb_band-eco,core_area_um2,13631
bb_band-eco,die_area_um2,14150.8
bb_band-eco,excepted_endpoints,0
bb_band-eco,exceptions,2
bb_band-eco,hold_slack_ns,0.006745
bb_band-eco,period_ns,0.9775
bb_band-eco,power_mw,29.1359
bb_band-eco,setup_slack_ns,0.040144
bb_band-eco,synth_cells,29167
bb_band-eco,timed_endpoints,38018
bb_band-eco,wire_length_um,214188
isfahan_bb-base,bench_aligned_dumps,384
isfahan_bb-base,bench_code_dropped,131
isfahan_bb-base,bench_code_dropped_after_burst,131
isfahan_bb-base,bench_code_dropped_before_burst,51
isfahan_bb-base,bench_code_served,2119
isfahan_bb-base,bench_code_served_after_burst,399
isfahan_bb-base,bench_code_served_before_burst,234
isfahan_bb-base,bench_lanes,3
isfahan_bb-base,bench_sustained_channels,192
isfahan_bb-base,cell_area_um2,5431.21
isfahan_bb-base,channels_per_lane,16
isfahan_bb-base,core_area_um2,131252
isfahan_bb-base,die_area_um2,131478
isfahan_bb-base,excepted_endpoints,552
isfahan_bb-base,exceptions,16
isfahan_bb-base,hold_slack_ns,0.004377
isfahan_bb-base,max_delays_ns,0.9775
isfahan_bb-base,period_ns,0.9775
isfahan_bb-base,power_mw,150.89
isfahan_bb-base,setup_slack_ns,0.073206
isfahan_bb-base,synth_cells,23365
isfahan_bb-base,timed_endpoints,36176
isfahan_bb-base,wire_length_um,388610
isfahan_bb-eco,bench_aligned_dumps,384
isfahan_bb-eco,bench_code_dropped,131
isfahan_bb-eco,bench_code_dropped_after_burst,131
isfahan_bb-eco,bench_code_dropped_before_burst,51
isfahan_bb-eco,bench_code_served,2119
isfahan_bb-eco,bench_code_served_after_burst,399
isfahan_bb-eco,bench_code_served_before_burst,234
isfahan_bb-eco,bench_lanes,3
isfahan_bb-eco,bench_sustained_channels,192
isfahan_bb-eco,cell_area_um2,5431.21
isfahan_bb-eco,channels_per_lane,16
isfahan_bb-eco,core_area_um2,131252
isfahan_bb-eco,die_area_um2,131478
isfahan_bb-eco,excepted_endpoints,552
isfahan_bb-eco,exceptions,16
isfahan_bb-eco,hold_slack_ns,0.004377
isfahan_bb-eco,max_delays_ns,0.9775
isfahan_bb-eco,period_ns,0.9775
isfahan_bb-eco,power_mw,150.912
isfahan_bb-eco,setup_slack_ns,0.073206
isfahan_bb-eco,synth_cells,23365
isfahan_bb-eco,timed_endpoints,36176
isfahan_bb-eco,wire_length_um,388610

name,figure,value
txd_lane,bench_texels_per_cycle,8
txd_lane,cell_area_um2,3740.03
txd_lane,core_area_um2,14097
txd_lane,die_area_um2,14658
txd_lane,excepted_endpoints,0
txd_lane,exceptions,2
txd_lane,hold_slack_ns,0.008402
txd_lane,period_ns,0.943
txd_lane,power_mw,57.9676
txd_lane,setup_slack_ns,0.01219
txd_lane,synth_cells,20566
txd_lane,timed_endpoints,17566
txd_lane,wire_length_um,350316
txd_top,bench_beat_to_texel_cycles,13
txd_top,bench_texels_per_cycle,32
txd_top,cell_area_um2,5738.6
txd_top,core_area_um2,88125.6
txd_top,die_area_um2,88125.6
txd_top,excepted_endpoints,534
txd_top,exceptions,35
txd_top,hold_slack_ns,0.013465
txd_top,max_delays_ns,10.943
txd_top,period_ns,26.042
txd_top,power_mw,274.707
txd_top,setup_slack_ns,0.03199
txd_top,synth_cells,18660
txd_top,timed_endpoints,40560
txd_top,wire_length_um,424247
txd_top_eco,bench_beat_to_texel_cycles,13
txd_top_eco,bench_texels_per_cycle,32
txd_top_eco,cell_area_um2,5726.25
txd_top_eco,core_area_um2,88125.6
txd_top_eco,die_area_um2,88125.6
txd_top_eco,excepted_endpoints,534
txd_top_eco,exceptions,35
txd_top_eco,hold_slack_ns,0.008279
txd_top_eco,max_delays_ns,10.943
txd_top_eco,period_ns,26.042
txd_top_eco,power_mw,273.249
txd_top_eco,setup_slack_ns,0.021071
txd_top_eco,synth_cells,18560
txd_top_eco,timed_endpoints,40520
txd_top_eco,wire_length_um,415702

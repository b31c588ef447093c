name,figure,value
txd_lane,bench_texels_per_cycle,8
txd_lane,cell_area_um2,3598.8
txd_lane,core_area_um2,14097
txd_lane,die_area_um2,14658
txd_lane,excepted_endpoints,0
txd_lane,exceptions,2
txd_lane,hold_slack_ns,0.004071
txd_lane,period_ns,0.943
txd_lane,power_mw,58.6455
txd_lane,setup_slack_ns,0.015848
txd_lane,synth_cells,20549
txd_lane,timed_endpoints,17550
txd_lane,wire_length_um,416599

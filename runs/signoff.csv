name,figure,value
ctb_lane,bench_cycles,24500
ctb_lane,bench_line_close_latency_cycles,17
ctb_lane,bench_sensor_pixels_per_cycle,1.984
ctb_lane,cell_area_um2,1080.38
ctb_lane,core_area_um2,7121.48
ctb_lane,die_area_um2,7318.48
ctb_lane,excepted_endpoints,0
ctb_lane,exceptions,4
ctb_lane,hold_slack_ns,0.007213
ctb_lane,period_ns,1.25
ctb_lane,power_mw,11.1453
ctb_lane,setup_slack_ns,0.043167
ctb_lane,synth_cells,7261
ctb_lane,timed_endpoints,5004
ctb_lane,wire_length_um,42163.6
ctb_top,bench_cycles,24500
ctb_top,bench_line_close_latency_cycles,17
ctb_top,bench_sensor_pixels_per_cycle,1.984
ctb_top,cell_area_um2,5008.38
ctb_top,core_area_um2,57159.1
ctb_top,die_area_um2,59257.4
ctb_top,excepted_endpoints,316
ctb_top,exceptions,15
ctb_top,hold_slack_ns,0.005095
ctb_top,max_delays_ns,1.25
ctb_top,period_ns,1.25
ctb_top,power_mw,61.8872
ctb_top,setup_slack_ns,0.065834
ctb_top,synth_cells,27123
ctb_top,timed_endpoints,31160
ctb_top,wire_length_um,247800
ctb_top_eco,bench_cycles,24612
ctb_top_eco,bench_line_close_latency_cycles,17
ctb_top_eco,bench_sensor_pixels_per_cycle,1.984
ctb_top_eco,cell_area_um2,5008.38
ctb_top_eco,core_area_um2,57159.1
ctb_top_eco,die_area_um2,59257.4
ctb_top_eco,excepted_endpoints,316
ctb_top_eco,exceptions,15
ctb_top_eco,hold_slack_ns,0.005023
ctb_top_eco,max_delays_ns,1.25
ctb_top_eco,period_ns,1.25
ctb_top_eco,power_mw,61.8834
ctb_top_eco,setup_slack_ns,0.059489
ctb_top_eco,synth_cells,27098
ctb_top_eco,timed_endpoints,31159
ctb_top_eco,wire_length_um,248233

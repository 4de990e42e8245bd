name,figure,value
fltx,bench_frame_latency_cycles,9853
fltx,bench_lanes,10
fltx,bench_symbol_cycles,446
fltx,cell_area_um2,13494.3
fltx,core_area_um2,32695.5
fltx,die_area_um2,34570.2
fltx,excepted_endpoints,5358
fltx,exceptions,16
fltx,hold_slack_ns,0.003022
fltx,max_delays_ns,0.74
fltx,period_ns,0.7407
fltx,power_mw,199.984
fltx,setup_slack_ns,0.014135
fltx,symbol_lane_cycles,4460
fltx,synth_cells,71761
fltx,timed_endpoints,73223
fltx,wire_length_um,439489

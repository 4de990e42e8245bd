name,figure,value
fltx,bench_frame_latency_cycles,9853
fltx,bench_lanes,10
fltx,bench_symbol_cycles,446
fltx,cell_area_um2,13471.7
fltx,core_area_um2,32440.2
fltx,die_area_um2,34324.5
fltx,excepted_endpoints,5467
fltx,exceptions,21
fltx,hold_slack_ns,0.006554
fltx,max_delays_ns,1.04
fltx,period_ns,0.7407
fltx,power_mw,143.26
fltx,setup_slack_ns,0.040235
fltx,symbol_lane_cycles,4460
fltx,synth_cells,73451
fltx,timed_endpoints,73507
fltx,wire_length_um,447247

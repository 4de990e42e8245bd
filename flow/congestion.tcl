source flow/read_design.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -allow_congestion -verbose -congestion_report_file $::env(OUT)_markers.rpt

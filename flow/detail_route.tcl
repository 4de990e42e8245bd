source flow/read_design.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

detailed_route -output_drc $::env(OUT)_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

write_db $::env(OUT).odb
write_def $::env(OUT).def

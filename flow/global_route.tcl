source flow/read_design.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

global_route -congestion_report_file $::env(OUT)_congestion.rpt -verbose

# repair on the routed estimate; the touched nets are routed again at the end
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
# hold only at the ends that miss the margin, which leaves the ends that meet
# it without padding
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT)_congestion.rpt

check_placement -verbose

write_db $::env(OUT).odb
write_def $::env(OUT).def

source flow/read_design.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# a buffer at each port, then slew, capacitance and fanout (scan_en among them)
buffer_ports
repair_design

# setup against ideal clocks; hold waits for the clock tree
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT).odb
write_def $::env(OUT).def

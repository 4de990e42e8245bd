source flow/read_design.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $::env(OUT).odb
write_def $::env(OUT).def

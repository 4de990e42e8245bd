source flow/read_design.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# a buffer at each port, then slew, capacitance and fanout (scan_en among them)
buffer_ports
repair_design

# setup against ideal clocks; hold waits for the clock tree
repair_timing -setup

# the buffer at each port stays from here on, because a later setup repair
# once took out the one of axil_rst_n and left the pin on logic
foreach port [get_ports *] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    if {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set_dont_touch [get_cells -of_objects $pin]
    }
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT).odb
write_def $::env(OUT).def

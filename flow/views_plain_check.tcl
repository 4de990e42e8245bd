source flow/views_read.tcl

write_port_slacks $::env(SLACKS)

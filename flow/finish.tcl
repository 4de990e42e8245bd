source flow/read_design.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the database and DEF go out before any extraction, which drops the
# router's patches
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(OUT).v

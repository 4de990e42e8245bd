read_db $::env(DATABASE)

# every layer in use is blocked over the whole die, so that nothing at chip
# level routes through the block; scripts/views_lef.py opens the supply pin
# layer again, where the block has nothing but its pins
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# the netlist with taps, fill and supply pins, for LVS at chip level
write_verilog -include_pwr_gnd $::env(NETLIST)

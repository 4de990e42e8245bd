source flow/read_design.tcl

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] xMax] / $dbu}]
set die_height [expr {[[$block getDieArea] yMax] / $dbu}]

# payload and MAC clock on the west edge, beside the ingress in the central band
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {0.3 * $die_height}] [expr {0.7 * $die_height}]] \
  -pin_names [port_names {mac_clk mac_rst_n s_axis_*}]

# samples on the east edge, over the outer tail column
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {0.3 * $die_height}] [expr {0.7 * $die_height}]] \
  -pin_names [port_names {m_axis_*}]

# registers on the north edge, over the register block
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {0.3 * $die_width}] [expr {0.7 * $die_width}]] \
  -pin_names [port_names {axil_clk axil_rst_n s_axil_* irq}]

# test ports and the core clock on the south edge
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {0.3 * $die_width}] [expr {0.7 * $die_width}]] \
  -pin_names [port_names {core_clk core_rst_n scan_* test_mode}]

place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) -corner_avoidance 5

write_db $::env(OUT).odb
write_def $::env(OUT).def

# times in ps, loads in fF

# clocks: the tester drives every clock port at 200 MHz
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name axil_clk -period 5000 [get_ports axil_clk]
create_clock -name mac_clk -period 5000 [get_ports mac_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock tree slew: the 60 ps that sign-off allows at the typical corner, held
# at every corner, since no pin of the tree switches faster at the slow one
set_max_transition -clock_path 60 [all_clocks]

# shift mode: the tester holds test_mode and scan_en high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only, so their own delays get 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_load 3 [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_load 10 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# every other port 40% of the period each way, on the clock of its domain
set outside [at_mean_arrival mac_clk]
set mac_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid scan_in[0]}]
set mac_outputs [get_ports {s_axis_tready scan_out[0]}]
set_input_delay {*}$outside -max 2000 $mac_inputs
set_input_delay {*}$outside -min 0 $mac_inputs
set_output_delay {*}$outside -max 2000 $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs

set outside [at_mean_arrival axil_clk]
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready scan_in[1]}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq scan_out[1]}]
set_input_delay {*}$outside -max 2000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {m_axis_tready scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 2000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# reset pins
# the tester holds each reset pin still while the chains shift; the pin
# clears its reset synchronizer at once and, in test_mode, reaches the
# functional flip-flops directly, so it keeps only the 740 ps bound of func
set reset_pins [get_ports {core_rst_n axil_rst_n mac_rst_n}]
set_max_delay 740 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# crossings with mac_clk, all inside the payload FIFO
# the tester's clocks keep no phase to one another at the FIFO, so its
# crossings keep the bounds of the functional mode: the first stage of each
# synchronizer, and the storage read once the synchronized write pointer
# has passed it
set first_stages [get_cells {u_ingress.*.meta*}]
set_max_delay 740 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# the storage entries, read only behind the synchronized write pointer
set fifo_storage [get_cells {u_ingress.*storage*}]
set fifo_read [get_cells {u_ingress.*rd_data*}]
set_max_delay 740 -ignore_clock_latency -from $fifo_storage -to $fifo_read
set_false_path -hold -from $fifo_storage -to $fifo_read

# the restart point, loaded at every edge while the synchronized stop flag
# is up, which it outlasts by 7 ns
set fifo_restart [get_cells {u_ingress.*wr_restart*}]
set fifo_read_pointer [get_cells {u_ingress.*rd_ptr* u_ingress.*rd_gray*}]
set_max_delay 740 -ignore_clock_latency -from $fifo_restart -to $fifo_read_pointer
set_false_path -hold -from $fifo_restart -to $fifo_read_pointer

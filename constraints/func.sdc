# times in ps, loads in fF

# core_clk
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axil_clk, divided by 2 outside the block
create_generated_clock -name axil_clk -source [get_ports core_clk] -divide_by 2 [get_ports axil_clk]
set_clock_uncertainty -setup 22 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

# core_clk and axil_clk reach their ports up to 20 ps apart either way, so the
# paths between them carry that skew on top of their own uncertainty
set_clock_uncertainty -setup 42 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 42 -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axil_clk] -to [get_clocks core_clk]

# mac_clk, asynchronous to both
create_clock -name mac_clk -period 1000 [get_ports mac_clk]
set_clock_uncertainty -setup 22 [get_clocks mac_clk]
set_clock_uncertainty -hold 8 [get_clocks mac_clk]

# clock tree slew: the 60 ps that sign-off allows at the typical corner, held
# at every corner, since no pin of the tree switches faster at the slow one
set_max_transition -clock_path 60 [all_clocks]

# functional mode: scan and test logic held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only, so their own delays get 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [get_ports s_axis_tready]
set_load 5 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_load 10 [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_load 10 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# payload input, west edge, the MAC abuts
set payload_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set outside [at_mean_arrival mac_clk]
set_input_delay {*}$outside -max 450 $payload_inputs
set_input_delay {*}$outside -min 0 $payload_inputs
set_output_delay {*}$outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# sample output, east edge, fronthaul framer
set sample_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 330 $sample_outputs
set_output_delay {*}$outside -min 0 $sample_outputs
set_input_delay {*}$outside -max 330 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# register interface, north edge, distant fabric
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set outside [at_mean_arrival axil_clk]
set_input_delay {*}$outside -max 740 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 740 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# scan ports, one chain a bit: 0 on mac_clk, 1 on axil_clk, 2 to 7 on core_clk
set outside [at_mean_arrival mac_clk]
set_input_delay {*}$outside -max 400 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]
set outside [at_mean_arrival axil_clk]
set_input_delay {*}$outside -max 593 [get_ports {scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$outside -max 593 [get_ports {scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[1]}]
set outside [at_mean_arrival core_clk]
set core_scan_inputs [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 297 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 297 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# reset pins
# a pin clears its reset synchronizer at once, and the synchronizer releases
# on its own clock, so the pin keeps only a bound of one core period
set reset_pins [get_ports {core_rst_n axil_rst_n mac_rst_n}]
set_max_delay 740 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# core_rst_n reaches its synchronizers on core_clk and mac_clk within 300 ps
# of each other. The payload FIFO keeps every beat taken while the core is
# in reset only if the write side sees the fall less than 480 ps after the
# core side, two core periods against one mac period
set core_reset_syncs [get_cells {u_core_reset.release_q* u_core_reset_mac.release_q* u_core_fall.release_q*}]
set_max_delay 300 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_syncs

# crossings with mac_clk, all inside the payload FIFO
# the first stage of each FIFO synchronizer takes a bit of the other clock (a
# Gray pointer bit, a stop flag or the other side's reset); one core period,
# shorter than either clock's period, keeps the skew between pointer bits
# under one sampling interval, so a sample sees at most one bit change
set first_stages [get_cells {u_ingress.*.meta*}]
set_max_delay 740 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# the read register loads an entry only once the synchronized write pointer
# has passed it, two core cycles after its write at the least, so the entry is
# settled within the same bound
set fifo_storage [get_cells {u_ingress.*storage*}]
set fifo_read [get_cells {u_ingress.*rd_data*}]
set_max_delay 740 -ignore_clock_latency -from $fifo_storage -to $fifo_read
set_false_path -hold -from $fifo_storage -to $fifo_read

# the read side loads the write side's restart point at every edge while the
# write side's stop flag shows high through its synchronizer. The point
# changes only at the flag's rise or while it is up, and the flag stays up at
# least 7 ns after its last change, so the last load takes a settled value
set fifo_restart [get_cells {u_ingress.*wr_restart*}]
set fifo_read_pointer [get_cells {u_ingress.*rd_ptr* u_ingress.*rd_gray*}]
set_max_delay 740 -ignore_clock_latency -from $fifo_restart -to $fifo_read_pointer
set_false_path -hold -from $fifo_restart -to $fifo_read_pointer

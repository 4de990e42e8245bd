-DFLTX_SYNC_LATE
// Verilator 5.046 can split this bench's long initial block between a
// fork's sync variable and its use, which then fails to compile
--output-split-cfuncs 0
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_64x28.sv
tb/models/ICGx1_ASAP7_75t_L.sv
build/verify/models/ICGx8DC_ASAP7_75t_L.sv
rtl/fltx_sync.sv
rtl/fltx_reset_sync.sv
rtl/fltx_reset_delay.sv
rtl/fltx_clock_gate.sv
rtl/fltx_memory_clock_gate.sv
rtl/fltx_sram_256x32.sv
rtl/fltx_sram_64x28.sv
rtl/fltx_bank_ctrl.sv
rtl/fltx_frame_ctrl.sv
rtl/fltx_payload_buffer.sv
rtl/fltx_subcarrier_buffer.sv
rtl/fltx_async_fifo.sv
rtl/fltx_ingress_writer.sv
rtl/fltx_ingress.sv
rtl/fltx_rs_multiplier.sv
rtl/fltx_rs_encoder.sv
rtl/fltx_conv_encoder.sv
rtl/fltx_interleaver.sv
rtl/fltx_mapper.sv
rtl/fltx_cc_lane.sv
rtl/fltx_cc_solver.sv
rtl/fltx_ifft_butterfly.sv
rtl/fltx_ifft_multiplier.sv
rtl/fltx_ifft64.sv
rtl/fltx_cp_window.sv
rtl/fltx_egress.sv
rtl/fltx_regs_core.sv
rtl/fltx_regs.sv
rtl/fltx.sv
tests/unit/fltx_reset_ports_tb.sv

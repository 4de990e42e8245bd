tb/models/fakeram7_256x32.sv
tb/models/fakeram7_64x28.sv
build/verify/models/ICGx8DC_ASAP7_75t_L.sv
rtl/fltx_memory_clock_gate.sv
rtl/fltx_sram_256x32.sv
rtl/fltx_sram_64x28.sv
rtl/fltx_bank_ctrl.sv
rtl/fltx_frame_ctrl.sv
rtl/fltx_payload_buffer.sv
rtl/fltx_subcarrier_buffer.sv
rtl/fltx_rs_multiplier.sv
rtl/fltx_rs_encoder.sv
rtl/fltx_conv_encoder.sv
rtl/fltx_interleaver.sv
rtl/fltx_mapper.sv
tests/unit/fltx_encoder_chain_tb.sv

tb/models/ICGx1_ASAP7_75t_L.sv
build/verify/models/ICGx8DC_ASAP7_75t_L.sv
tb/models/fakeram7_256x32.sv
rtl/fltx_clock_gate.sv
rtl/fltx_memory_clock_gate.sv
rtl/fltx_sram_256x32.sv
rtl/fltx_cp_window.sv
rtl/fltx_egress.sv
tests/unit/fltx_cp_window_tb.sv

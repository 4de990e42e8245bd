rtl/fltx_sram_256x32.sv
rtl/fltx_sram_64x28.sv
rtl/fltx_bank_ctrl.sv
rtl/fltx_subcarrier_buffer.sv
rtl/fltx_clock_gate.sv
rtl/fltx_memory_clock_gate.sv
rtl/fltx_cc_lane.sv
rtl/fltx_cc_solver.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_64x28.sv
tb/models/ICGx1_ASAP7_75t_L.sv
build/verify/models/ICGx8DC_ASAP7_75t_L.sv
tests/unit/fltx_cc_solver_tb.sv

tb/models/ICGx1_ASAP7_75t_L.sv
rtl/fltx_clock_gate.sv
rtl/fltx_ifft_butterfly.sv
rtl/fltx_ifft_multiplier.sv
rtl/fltx_ifft64.sv
tests/unit/fltx_ifft64_tb.sv

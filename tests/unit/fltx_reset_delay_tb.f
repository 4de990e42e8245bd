rtl/fltx_reset_delay.sv
tests/unit/fltx_reset_delay_tb.sv

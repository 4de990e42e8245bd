rtl/fltx_regs_core.sv
rtl/fltx_regs.sv
tests/unit/fltx_regs_tb.sv

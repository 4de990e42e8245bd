// Verilator 5.046 can split this bench's long initial block between a
// fork's sync variable and its use, which then fails to compile
--output-split-cfuncs 0
rtl/fltx_reset_delay.sv
rtl/fltx_regs_core.sv
rtl/fltx_regs.sv
tests/unit/fltx_regs_tb.sv

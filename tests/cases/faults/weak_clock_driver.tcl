read_db $::env(DATABASE)
source tests/cases/faults/clock_buffers.tcl

# the leaf buffer of the core clock with the most clock pins gets the weakest buffer
set leaf ""
set most 0
foreach buffer [clock_buffers core_clk] {
  lassign [buffer_loads $buffer] loads buffers
  if {$buffers == 0 && $loads > $most} {
    set leaf $buffer
    set most $loads
  }
}
puts "fault: [$leaf getName] ([[$leaf getMaster] getName], $most clock pins) becomes BUFx2_ASAP7_75t_L"
swap_buffer $leaf BUFx2_ASAP7_75t_L

write_db $::env(DATABASE)
write_def $::env(DEF)

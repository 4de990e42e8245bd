read_db $::env(DATABASE)
source tests/cases/faults/clock_buffers.tcl

# the core clock's branch buffer that drives the most buffers gets a delay cell
set branch ""
set most 0
foreach buffer [clock_buffers core_clk] {
  lassign [buffer_loads $buffer] loads buffers
  if {$buffers == $loads && $loads > $most} {
    set branch $buffer
    set most $loads
  }
}
puts "fault: [$branch getName] ([[$branch getMaster] getName], $most buffers) becomes HB4xp67_ASAP7_75t_L"
swap_buffer $branch HB4xp67_ASAP7_75t_L

write_db $::env(DATABASE)
write_def $::env(DEF)

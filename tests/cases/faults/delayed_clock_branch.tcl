read_db $::env(DATABASE)
source tests/cases/faults/clock_buffers.tcl

# the core clock's branch buffer that drives the most buffers gets a delay
# cell. It must have a sibling on its input net, or the delay moves the whole
# tree and leaves the skew as it is (as the single first-level buffer of
# release 1.6's tree does)
set branch ""
set most 0
foreach buffer [clock_buffers core_clk] {
  lassign [buffer_loads $buffer] loads buffers
  set siblings [llength [lsearch -all -inline -not -exact \
    [lmap iterm [[[$buffer findITerm A] getNet] getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : ""} }] ""]]
  if {$buffers == $loads && $loads > $most && $siblings > 1} {
    set branch $buffer
    set most $loads
  }
}
puts "fault: [$branch getName] ([[$branch getMaster] getName], $most buffers) becomes HB4xp67_ASAP7_75t_L"
swap_buffer $branch HB4xp67_ASAP7_75t_L

write_db $::env(DATABASE)
write_def $::env(DEF)

read_db $::env(DATABASE)
set block [ord::get_db_block]

set macro [$block findInst u_payload.u_bank0.u_ram]
if {$macro eq "NULL"} {
  error "no u_payload.u_bank0.u_ram in the layout"
}
set wrapper u_payload.u_bank0

# the leaf that clocks most of the wrapper's registers, and the net above it
set leaves {}
foreach inst [$block getInsts] {
  if {[string first "$wrapper." [$inst getName]] != 0 || [$inst isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    dict incr leaves [[$clock_pin getNet] getName]
  }
}
if {![dict size $leaves]} {
  error "$wrapper has no clocked register"
}
set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
set leaf_buffer ""
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf_buffer [$iterm getInst]
  }
}
set input [$leaf_buffer findITerm A]
if {$input eq "NULL"} {
  set input [$leaf_buffer findITerm CLK]
}
set feed [$input getNet]

# the macro's clock leaves its gate for a buffer of its own on that net, as
# the release 1.2 tree step connected it
set clock_pin [$macro findITerm clk]
set gated [$clock_pin getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] memory_clock_buffer_ungated]
set net [odb::dbNet_create $block memory_clock_ungated]
$net setSigType CLOCK
[$buffer findITerm A] connect $feed
[$buffer findITerm Y] connect $net
$clock_pin disconnect
$clock_pin connect $net
lassign [$leaf_buffer getLocation] leaf_x leaf_y
lassign [$clock_pin getAvgXY] found pin_x pin_y
$buffer setLocation [expr {($leaf_x + $pin_x) / 2}] [expr {($leaf_y + $pin_y) / 2}]
$buffer setPlacementStatus PLACED
puts "fault: [$macro getName] clk moves from [$gated getName] to memory_clock_buffer_ungated on [$feed getName]"

write_db $::env(DATABASE)
write_def $::env(DEF)

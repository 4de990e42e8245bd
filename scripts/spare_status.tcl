read_db $::env(DATABASE)
set block [ord::get_db_block]

# each spare's dont_touch flag and placement status, and each spare tie
# net's dont_touch flag, as the database holds them; the spare check judges
# the list, and a list without its last line counts as not written
set out [open $::env(OUT) w]
puts $out "# kind name dont_touch status"
set count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $out [format "instance %s %d %s" [$inst getName] [$inst isDoNotTouch] [$inst getPlacementStatus]]
    incr count
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    puts $out [format "net %s %d -" [$net getName] [$net isDoNotTouch]]
  }
}
puts $out "end $count"
close $out

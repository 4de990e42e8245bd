read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# lane 3's named cells move 40 um west, out of the region in front of its
# table; only the placement changes, which is all that the lane check reads
set moved 0
foreach inst [$block getInsts] {
  if {[string match {u_solver.g_lane\[3\].*} [string map {\\ {}} [$inst getName]]] && ![$inst isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 40 * $dbu}] $y
    incr moved
  }
}
puts "fault: $moved cells of u_solver.g_lane\[3\] move 40 um west"

write_db $::env(DATABASE)
write_def $::env(DEF)

source flow/read_design.tcl
estimate_parasitics -placement

# the 8-cycle loop from the lane sums to each lane's copy of the broadcast:
# the reduction tree's levels, the step, the weights and the broadcast
set report [open $::env(OUT) w]
puts $report [format "%-12s %9s  %-58s %s" stage slack_ps from to]
foreach {label pattern} {
  level_1 u_solver.node_??\\\[1\\\]\\\[*
  level_2 u_solver.node_??\\\[2\\\]\\\[*
  level_3 u_solver.node_??\\\[3\\\]\\\[*
  level_4 u_solver.node_??\\\[4\\\]\\\[*
  step u_solver.step_*
  previous u_solver.previous_*
  weights u_solver.w_*
  broadcast u_solver.g_lane*.u_lane.operand_q*
} {
  set ends [get_pins -quiet $pattern/D]
  if {[llength $ends] == 0} {
    puts $report "FAIL $label: no register matches $pattern"
    continue
  }
  set path [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts $report "FAIL $label: no timed path"
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_xy [[[ord::get_db_block] findInst [string range $start 0 [string last / $start]-1]] getLocation]
  set end_xy [[[ord::get_db_block] findInst [string range $end 0 [string last / $end]-1]] getLocation]
  set reach [expr {(abs([lindex $start_xy 0] - [lindex $end_xy 0]) + abs([lindex $start_xy 1] - [lindex $end_xy 1])) / 1000.0}]
  puts $report [format "%-12s %9.1f  %-58s %s (%.0f um apart)" $label [get_property $path slack] $start $end $reach]
}
close $report

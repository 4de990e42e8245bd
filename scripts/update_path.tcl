# the solver's update stage at one corner: the worst setup path into the
# step registers and into the weights, with its slack
source scripts/read_timing.tcl

set report [open $::env(OUT) w]
puts $report "update stage, parasitics $parasitics"
foreach {label pattern} {step u_solver.step_* weights u_solver.w_* previous u_solver.previous_*} {
  set ends [get_pins -hierarchical $pattern*/D]
  if {[llength $ends] == 0} {
    puts $report "FAIL $label: no register matches $pattern"
    continue
  }
  set path [find_timing_paths -to $ends -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    puts $report "FAIL $label: no timed path"
    continue
  }
  set path [lindex $path 0]
  puts $report [format "%-8s slack %7.1f ps  from %s  to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  with_output_to_variable text {
    report_checks -to $ends -path_delay max -format full -digits 1
  }
  puts $report $text
}
close $report

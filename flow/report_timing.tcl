source flow/read_design.tcl

estimate_parasitics -placement

# worst and total negative setup slack by capturing clock; bounds from the
# reset pins capture on no clock
proc capture_clock {end} {
  set clock [$end target_clk]
  if {$clock eq "NULL" || $clock eq ""} {
    return unclocked
  }
  return [get_name $clock]
}

set worst {}
set total {}
set failing {}
foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set clock [capture_clock $end]
  set slack [$end slack]
  if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
    dict set worst $clock $slack
  }
  dict set total $clock 0.0
  dict set failing $clock 0
}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set clock [capture_clock $end]
  dict incr failing $clock
  dict set total $clock [expr {[dict get $total $clock] + [$end slack]}]
}

set report [open $::env(OUT)_timing.txt w]
puts $report [format "%-10s %10s %12s %9s" clock worst_ps tns_ps failing]
foreach clock [lsort [dict keys $worst]] {
  puts $report [format "%-10s %10.1f %12.1f %9d" $clock \
    [expr {[dict get $worst $clock] * 1e12}] \
    [expr {[dict get $total $clock] * 1e12}] [dict get $failing $clock]]
}
close $report

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $::env(OUT)_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(OUT)_paths.txt

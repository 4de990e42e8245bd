source flow/read_design.tcl

# parasitics from as far as the stage has wires
set routed 0
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set routed [expr {[$net getWire] ne "NULL"}]
  set guided [expr {[llength [$net getGuides]] > 0}]
  if {$routed || $guided} {
    break
  }
}
# the extraction must reach the timer, or the routed stages are timed with
# no wires at all, as they once were
if {$routed} {
  extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif {$guided} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# bounds from the reset pins capture on no clock
proc capture_clock {end} {
  set clock [$end target_clk]
  if {$clock eq "NULL" || $clock eq ""} {
    return unclocked
  }
  return [get_name $clock]
}

# worst slack, total negative slack and failing endpoints by capturing clock
proc summarize {corner delay} {
  set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set worst {}
  set total {}
  set failing {}
  foreach end [find_timing_paths {*}$where -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set clock [capture_clock $end]
    if {![dict exists $worst $clock] || [$end slack] < [dict get $worst $clock]} {
      dict set worst $clock [$end slack]
    }
    dict set total $clock 0.0
    dict set failing $clock 0
  }
  foreach end [find_timing_paths {*}$where -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set clock [capture_clock $end]
    dict incr failing $clock
    dict set total $clock [expr {[dict get $total $clock] + [$end slack]}]
  }
  set lines {}
  foreach clock [lsort [dict keys $worst]] {
    lappend lines [format "%-10s %-6s %-5s %10.1f %12.1f %9d" $clock [expr {$corner eq "" ? "slow" : $corner}] \
      [expr {$delay eq "max" ? "setup" : "hold"}] \
      [expr {[dict get $worst $clock] * 1e12}] [expr {[dict get $total $clock] * 1e12}] [dict get $failing $clock]]
  }
  return $lines
}

set corners [expr {[info exists ::env(FAST_LIBERTY)] ? {slow fast} : {{}}}]
set checks [expr {$::clock_tree_built ? {max min} : {max}}]
set report [open $::env(OUT)_timing.txt w]
puts $report [format "%-10s %-6s %-5s %10s %12s %9s" clock corner check worst_ps tns_ps failing]
foreach corner $corners {
  foreach delay $checks {
    puts $report [join [summarize $corner $delay] \n]
  }
}
close $report

set paths $::env(OUT)_paths.txt
close [open $paths w]
foreach corner $corners {
  set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach delay $checks {
    report_checks {*}$where -path_delay $delay -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $paths
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
if {$::clock_tree_built} {
  report_clock_skew -setup >> $paths
  report_clock_skew -hold >> $paths
}

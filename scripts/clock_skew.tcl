source scripts/read_timing.tcl
source scripts/clock_network.tcl

set corner $::env(CORNER)
set limit $::env(MAX_SKEW)
set report [open $::env(OUT) w]
set failures 0

# late arrival of the rising edge at every register's clock pin; the
# memories hang on the register tree and are shown apart
puts $report "clock skew and insertion delay (late rising-edge arrival at each clock pin), corner $corner, parasitics $parasitics"
puts $report [format "%-9s %9s %9s %9s %9s %9s %8s %15s" clock registers min_ps mean_ps max_ps skew_ps memories memory_range_ps]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  lassign [clock_network $clock] pins sinks
  foreach pin [unannotated_drivers $pins] {
    failure "$name: no parasitics on the net of $pin"
  }
  set registers {}
  set memories {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
      failure "$name: no arrival at [get_full_name $pin]"
      continue
    }
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
      lappend memories [expr {$arrival - $edge}]
    } else {
      lappend registers [expr {$arrival - $edge}]
    }
  }
  if {[llength $registers] == 0} {
    failure "$name reaches no register"
    continue
  }
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set memory_range "-"
  if {[llength $memories]} {
    set memory_range [format "%.1f-%.1f" [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]]
  }
  puts $report [format "%-9s %9d %9.1f %9.1f %9.1f %9.1f %8d %15s" $name [llength $registers] $low $mean $high \
    [expr {$high - $low}] [llength $memories] $memory_range]
  if {$high <= 0.0} {
    failure "$name has no insertion delay: no tree"
  }
  if {$high - $low > $limit} {
    failure [format "%s %s: skew %.1f ps over the limit of %.1f ps" $corner $name [expr {$high - $low}] $limit]
  }
}
puts $report "clock skew $corner: [expr {$failures ? "FAIL" : "PASS"}], $failures failures"
close $report
puts "clock skew $corner: [expr {$failures ? "FAIL" : "PASS"}], $failures failures"
exit [expr {$failures ? 1 : 0}]

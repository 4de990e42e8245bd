source scripts/read_timing.tcl
source scripts/clock_network.tcl

set corner $::env(CORNER)
set limit $::env(MAX_SKEW)
set report [open $::env(OUT) w]
set failures 0
set arrivals {}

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
    dict set arrivals [string map {\\ {}} [get_full_name $instance]] [expr {$arrival - $edge}]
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

# each macro's arrival against the mean of the address and request
# registers that launch into it. The planned earliness is a lower bound at
# FF and SS, and typical takes none
set target [expr {[info exists ::env(MACRO_EARLY)] ? [string trim $::env(MACRO_EARLY)] : ""}]
set bounded [string is double -strict $target]
if {!$bounded && $target ne "none"} {
  failure "$corner: no bound for the macros' clock arrival (MACRO_EARLY_$corner is '$target')"
}
puts $report ""
puts $report [format "%-48s %9s %12s %9s %9s" macro clk_ps registers_ps early_ps registers]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [string map {\\ {}} [$inst getName]]
  }
}
set early {}
foreach macro [lsort $macros] {
  if {![dict exists $arrivals $macro]} {
    failure "$corner: no clock arrival at $macro/clk"
    continue
  }
  set wrapper [string range $macro 0 end-[string length .u_ram]].
  set launch {}
  dict for {name arrival} $arrivals {
    if {[string first $wrapper $name] == 0
        && [regexp {^(addr_q|req_q|we_q|wdata_q)([^A-Za-z0-9_]|$)} [string range $name [string length $wrapper] end]]} {
      lappend launch $arrival
    }
  }
  if {![llength $launch]} {
    failure "$corner: no clocked address or request register beside $macro"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
  set macro_arrival [dict get $arrivals $macro]
  set macro_early [expr {$mean - $macro_arrival}]
  lappend early $macro_early
  puts $report [format "%-48s %9.1f %12.1f %9.1f %9d" $macro $macro_arrival $mean $macro_early [llength $launch]]
  if {$bounded && $macro_early < $target} {
    failure [format "%s: %s clocked %.1f ps early, under the bound of %.1f ps" $corner $macro $macro_early $target]
  }
}

if {![llength $macros]} {
  failure "$corner: no macro in the layout"
} elseif {![llength $early]} {
  failure "$corner: no macro arrival read"
} else {
  set summary [format "macros %s: %d early by min %.1f mean %.1f max %.1f ps" $corner [llength $early] \
    [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [tcl::mathfunc::max {*}$early]]
  if {$bounded} {
    puts $report [format "%s, bound %.1f ps" $summary $target]
  } else {
    puts $report "$summary, no bound at $corner"
  }
}
puts $report "clock skew $corner: [expr {$failures ? "FAIL" : "PASS"}], $failures failures"
close $report
puts "clock skew $corner: [expr {$failures ? "FAIL" : "PASS"}], $failures failures"
exit [expr {$failures ? 1 : 0}]

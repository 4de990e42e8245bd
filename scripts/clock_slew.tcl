# record each clock-path transition limit as the SDC sets it
set limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global limits
  set words [lsearch -all -inline -not -glob $args -*]
  if {"-clock_path" in $args && [llength $words] == 2} {
    lassign $words value objects
    foreach object $objects {
      dict set limits [get_name $object] $value
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

source scripts/read_timing.tcl
source scripts/clock_network.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set report [open $::env(OUT) w]
set failures 0

puts $report "clock-path slew, corner $corner, mode $mode, parasitics $parasitics"
puts $report [format "%-9s %6s %6s %9s %9s %5s  %s" clock pins sinks limit_ps worst_ps over worst_pin]
set worst_all 0.0
set worst_all_pin ""
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [clock_network $clock] pins sinks
  set limit ""
  if {[dict exists $limits $name]} {
    set limit [dict get $limits $name]
  } else {
    failure "$name has no set_max_transition -clock_path in $::env(SDC)"
  }
  foreach pin [unannotated_drivers $pins] {
    failure "$name: no parasitics on the net of $pin"
  }
  if {[llength $sinks] == 0} {
    failure "$name reaches no register"
    continue
  }
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double -strict $slew]} {
      failure "$name: no slew at [get_full_name $pin]"
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over [list $slew [get_full_name $pin]]
    }
  }
  puts $report [format "%-9s %6d %6d %9s %9.1f %5d  %s" $name [llength $pins] [llength $sinks] \
    [expr {$limit eq "" ? "-" : [format %.1f $limit]}] $worst [llength $over] $worst_pin]
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    failure [format "%s %s %s: slew %.1f ps at %s, over the limit of %.1f ps" $corner $mode $name [lindex $item 0] [lindex $item 1] $limit]
  }
  if {[llength $over] > 10} {
    failure [format "%s %s %s: %d pins over the limit of %.1f ps in all" $corner $mode $name [llength $over] $limit]
  }
  if {$worst > $worst_all} {
    set worst_all $worst
    set worst_all_pin $worst_pin
  }
}
puts $report [format "worst %s %s: %.1f ps at %s" $corner $mode $worst_all $worst_all_pin]
puts $report "clock slew $corner $mode: [expr {$failures ? "FAIL" : "PASS"}], $failures failures"
close $report
puts "clock slew $corner $mode: [expr {$failures ? "FAIL" : "PASS"}], worst [format %.1f $worst_all] ps"
exit [expr {$failures ? 1 : 0}]

source scripts/read_timing.tcl

# the slack that a metal-only change leaves: the worst setup and hold of the
# paths through its changed nets on each clock, the nets by their own worst
set corner $::env(CORNER)
set report [open $::env(OUT) w]
puts $report "metal-only change, corner $corner, func, parasitics $parasitics"

set nets {}
set list [open $::env(CHANGED_NETS)]
while {[gets $list name] >= 0} {
  # tie nets carry no timed path and clock nets are judged by the clock checks
  if {$name eq "" || [string match spare_*_low $name] || [string match clknet_* $name]} {
    continue
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $report "FAIL net $name of the change is not in the design"
    continue
  }
  lappend nets $net
}
close $list

set failures 0
foreach {kind delay} {setup max hold min} {
  set worst {}
  foreach net $nets {
    foreach path [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$slack eq "" || ![string is double -strict $slack]} {
        continue
      }
      set clock [get_property $path endpoint_clock]
      if {![catch {get_name $clock} name]} {
        set clock $name
      }
      if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slack [get_full_name $net] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  if {[dict size $worst] == 0} {
    puts $report "FAIL $kind: no timed path through the change"
    incr failures
  }
  dict for {clock entry} $worst {
    lassign $entry slack net from to
    puts $report [format "%-9s %-5s %8.1f ps  through %s, %s -> %s" $clock $kind $slack $net $from $to]
    if {$slack < 0} {
      incr failures
    }
  }
}
puts $report [format "change timing %s: %s" $corner [expr {$failures == 0 ? "PASS" : "FAIL"}]]
close $report

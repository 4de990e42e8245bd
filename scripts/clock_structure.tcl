source scripts/read_timing.tcl
source scripts/clock_network.tcl

set corner $::env(CORNER)
set report [open $::env(OUT) w]
set failures 0
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts $report "clock structure, corner $corner, func, parasitics $parasitics"
if {![llength [all_clocks]]} {
  failure "no clock in $::env(SDC)"
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc range_text {values} {
  if {![llength $values]} {
    return "-"
  }
  return "[tcl::mathfunc::min {*}$values]-[tcl::mathfunc::max {*}$values]"
}

# tree walk from each source port: the stage of every net (buffers and gates
# passed since the port), the cells and the pins by class
proc walk_tree {clock} {
  set cells {}
  set gates {}
  set nets {}
  set levels {}
  set sinks {}
  set memories {}
  set buffer_pins {}
  set gate_pins {}
  set gated 0
  set queue {}
  foreach source [get_property $clock sources] {
    foreach net [get_nets -quiet -of_objects $source] {
      lappend queue [list $net 0 0]
    }
  }
  set passed {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net level behind_gate
    set queue [lrange $queue 1 end]
    lappend nets $net
    dict set levels [get_full_name $net] $level
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set instance [get_cells -of_objects $pin]
      set master [get_property $instance ref_name]
      if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
        lappend memories [list $pin $level]
        continue
      }
      if {[get_property $instance is_sequential] && ![get_property $instance is_clock_gate]} {
        lappend sinks [list $pin $level]
        incr gated $behind_gate
        continue
      }
      set name [get_full_name $instance]
      if {[dict exists $passed $name]} {
        continue
      }
      dict set passed $name 1
      set gate [get_property $instance is_clock_gate]
      if {$gate} {
        dict incr gates $master
        lappend gate_pins $pin
      } else {
        dict incr cells $master
        lappend buffer_pins $pin
      }
      foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        foreach next [get_nets -quiet -of_objects $output] {
          lappend queue [list $next [expr {$level + 1}] [expr {$behind_gate || $gate}]]
        }
      }
    }
  }
  return [dict create cells $cells gates $gates nets $nets levels $levels sinks $sinks memories $memories \
    buffer_pins $buffer_pins gate_pins $gate_pins gated $gated]
}

# wire of the tree's nets by layer in um, with the nets that carry a
# non-default rule apart
proc tree_wire {nets} {
  set wire {}
  set rules {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net $nets {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getWire] eq "NULL"} {
      continue
    }
    set rule [$db_net getNonDefaultRule]
    set kind [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    dict incr rules $kind
    $iterator begin [$db_net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      dict set wire $kind $layer [expr {([dict exists $wire $kind $layer] ? [dict get $wire $kind $layer] : 0)
        + max([$shape getDX], [$shape getDY])}]
    }
  }
  return [list $wire $rules]
}

# per clock: cells, gates, sinks, stages, slew by pin class, wire
set trees {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set tree [walk_tree $clock]
  dict set trees $name $tree
  lassign [clock_network $clock] pins
  foreach pin [unannotated_drivers $pins] {
    failure "$name: no parasitics on the net of $pin"
  }
  set register_levels {}
  set register_pins {}
  foreach entry [dict get $tree sinks] {
    lappend register_pins [lindex $entry 0]
    lappend register_levels [lindex $entry 1]
  }
  set memory_pins {}
  foreach entry [dict get $tree memories] {
    lappend memory_pins [lindex $entry 0]
  }
  if {![llength $register_pins]} {
    failure "$name reaches no register"
    continue
  }
  puts $report ""
  puts $report "clock $name"
  puts $report [format "  sinks: %d registers (%d behind a clock gate), %d memories" [llength $register_pins] \
    [dict get $tree gated] [llength $memory_pins]]
  puts $report "  stages from the port to a register: [range_text [lsort -unique -integer $register_levels]]"
  dict for {master count} [dict get $tree cells] {
    puts $report [format "  tree cell %-24s %5d" $master $count]
  }
  dict for {master count} [dict get $tree gates] {
    puts $report [format "  clock gate %-23s %5d" $master $count]
  }
  puts $report [format "  worst slew (ps): tree cell inputs %.1f, gate inputs %.1f, registers %.1f, memories %.1f" \
    [worst_slew [dict get $tree buffer_pins]] [worst_slew [dict get $tree gate_pins]] [worst_slew $register_pins] \
    [worst_slew $memory_pins]]
  lassign [tree_wire [dict get $tree nets]] wire rules
  if {![dict size $wire]} {
    failure "$name: its nets have no routed wire"
  }
  dict for {kind layers} $wire {
    set text {}
    set total 0
    foreach layer [lsort [dict keys $layers]] {
      set length [expr {[dict get $layers $layer] / $dbu}]
      set total [expr {$total + $length}]
      lappend text [format "%s %.0f" $layer $length]
    }
    puts $report [format "  wire, %s rule, %d nets: %.0f um (%s)" $kind [dict get $rules $kind] $total [join $text ", "]]
  }
}

# late arrival of every register clock pin, by instance
set arrivals {}
foreach clock [dict keys $trees] {
  foreach entry [dict get $trees $clock sinks] {
    set pin [lindex $entry 0]
    dict set arrivals [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] [get_property $pin arrival_max_rise]
  }
}

# per memory: its tap, slew, earliness as the skew check reads it (late
# arrivals) and the hold on its worst input. The hold check takes the launch
# clock early, so the launch clock's late-to-early spread below the pin it
# shares with the memory is the on-chip variation that the earliness must
# cover, and zero_ps is the earliness at which that input has no hold left
puts $report ""
puts $report [format "%-34s %-24s %5s %-7s %7s %7s %7s %7s %7s %7s %7s %7s" memory tap stage driver feed_um gate_ps \
  clk_ps early_ps hold_ps launch_ps ocv_ps zero_ps]
set core [expr {[dict exists $trees core_clk] ? [dict get $trees core_clk] : {}}]
set figures {}
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  set memory_name [$memory getName]
  set label [string map {\\ {} .u_ram {}} $memory_name]
  set wrapper [string range $memory_name 0 end-[string length .u_ram]]
  set wrapper_name [string map {\\ {}} $wrapper]
  set gate [$block findInst $wrapper.u_clock_gate.u_icg]
  if {$gate eq "NULL"} {
    failure "$label has no clock gate"
    continue
  }

  # gate, its feed buffer and the tapped tree net
  set feed [[$gate findITerm CLK] getNet]
  set buffer ""
  if {$feed ne "NULL"} {
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
  }
  # a far gate's feed has a second buffer halfway, behind the tapped one
  if {$buffer ne "" && [string match memory_clock_repeater_* [$buffer getName]] && [[$buffer findITerm A] getNet] ne "NULL"} {
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
  }
  if {$buffer eq "" || [[$buffer findITerm A] getNet] eq "NULL"} {
    failure "$label: its gate has no feed buffer"
    continue
  }
  set tap [[$buffer findITerm A] getNet]
  set tap_driver "-"
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap_driver [string map {_ASAP7_75t_L {}} [[[$iterm getInst] getMaster] getName]]
    }
  }
  set tap_net [get_full_name [sta::db_net_to_sta $tap]]
  set tap_stage [expr {$core ne "" && [dict exists $core levels $tap_net] ? [dict get $core levels $tap_net] : "-"}]
  lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
  lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
  set distance [expr {(abs($buffer_x - $gate_x) + abs($buffer_y - $gate_y)) / $dbu}]
  set gate_clock [get_pins -of_objects [sta::db_inst_to_sta $gate] -filter "direction == input && is_clock == 1"]
  set memory_clock [get_pins [get_full_name [sta::db_inst_to_sta $memory]]/clk]

  # arrival against the wrapper's address and request registers
  set launch_arrivals {}
  dict for {name arrival} $arrivals {
    if {[string first $wrapper_name. $name] == 0
        && [regexp {^(addr_q|req_q|we_q|wdata_q)([^A-Za-z0-9_]|$)} [string range $name [string length $wrapper_name]+1 end]]} {
      lappend launch_arrivals $arrival
    }
  }
  if {![llength $launch_arrivals]} {
    failure "$label: no clocked address or request register beside it"
    continue
  }
  set early [expr {[tcl::mathop::+ {*}$launch_arrivals] / [llength $launch_arrivals] - [get_property $memory_clock arrival_max_rise]}]

  # worst hold into the memory's inputs
  set inputs {}
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $memory] -filter "direction == input"] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  set path [lindex [find_timing_paths -to $inputs -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    failure "$label: no hold path into its inputs"
    continue
  }
  set launch_clock [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] \
    -filter "direction == input && is_clock == 1"]
  if {[llength $launch_clock] != 1} {
    failure "$label: its worst input is not launched by a register"
    continue
  }
  set slack [picoseconds [$path slack]]
  set launch [expr {[picoseconds [$path data_arrival_time]] - [get_property $launch_clock arrival_min_rise]}]
  set ocv [expr {[get_property $launch_clock arrival_max_rise] - [get_property $launch_clock arrival_min_rise]
    - abs([picoseconds [$path check_crpr]])}]
  set zero [expr {$early - $slack}]
  dict lappend figures early $early
  dict lappend figures hold $slack
  dict lappend figures launch $launch
  dict lappend figures ocv $ocv
  dict lappend figures zero $zero
  puts $report [format "%-34s %-24s %5s %-7s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $label [$tap getName] \
    $tap_stage $tap_driver $distance [worst_slew $gate_clock] [worst_slew $memory_clock] $early $slack $launch $ocv $zero]
}

if {![dict exists $figures hold]} {
  failure "no memory hold path read"
} else {
  set text {}
  foreach {key label} {early early hold hold launch "launch path" ocv ocv zero "zero hold at"} {
    set values [dict get $figures $key]
    lappend text [format "%s %.1f to %.1f" $label [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts $report "memories $corner: [llength [dict get $figures hold]], [join $text ", "] ps"
}
puts $report "clock structure $corner: [expr {$failures ? "FAIL" : "PASS"}], $failures failures"
close $report
puts "clock structure $corner: [expr {$failures ? "FAIL" : "PASS"}], $failures failures"
exit [expr {$failures ? 1 : 0}]

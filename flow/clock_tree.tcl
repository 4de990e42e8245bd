source flow/read_design.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# each memory's clock gate leaves the clock net while the tree is built, so
# that the builder neither balances the memories with the registers nor gives
# them a macro tree of their own; the gate stays on its memory's clock pin
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set wrapper [string range [$inst getName] 0 end-[string length .u_ram]]
    set gate [$block findInst $wrapper.u_clock_gate.u_icg]
    if {$gate eq "NULL"} {
      error "memory [$inst getName] has no clock gate"
    }
    [$gate findITerm CLK] disconnect
    lappend gates [list $wrapper $inst $gate]
  }
}

build_clock_tree $::env(CTS_ROOT_BUFFER) $::env(CTS_BUFFERS) $::env(CTS_MAX_SKEW)

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc leaf_of {wrapper} {
  set leaves {}
  foreach register [[ord::get_db_block] getInsts] {
    if {[string first "$wrapper." [$register getName]] != 0 || [[$register getMaster] isBlock]} {
      continue
    }
    set clock_pin [$register findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict incr leaves [[$clock_pin getNet] getName]
    }
  }
  if {![dict size $leaves]} {
    error "$wrapper has no clocked register"
  }
  return [[ord::get_db_block] findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# worst hold slack over a memory's inputs, both corners
proc memory_hold {memory} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$memory getName]]] {
    if {[get_property $pin direction] eq "input" && ![string match */clk [get_full_name $pin]]} {
      set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
  }
  return $worst
}

# the pin of a net nearest to a point, as x y in database units
proc nearest_pin {net x y} {
  set best {}
  set best_distance 1e18
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$found && $distance < $best_distance} {
      set best [list $pin_x $pin_y]
      set best_distance $distance
    }
  }
  return $best
}

# each gate is fed from the tree net above its wrapper's leaf that lets the
# memory's inputs meet hold without a buffer: the memory's hold of 50 ps,
# the 8 ps uncertainty, the margin and the OCV on the unshared clock paths
# must be covered by the launch path and by the memory clock arriving early.
# The nets are tried from the leaf upward, and the first that clears the
# target keeps the gate. A buffer of the gate's own stands on the net's pin
# nearest to the gate and drives the wire to it, so that the trunk nets take
# no long branch. The buffer has a small input (MEMORY_CLOCK_BUFFER), since
# up to five of them can sit at the far end of one trunk net
set tree_buffer [lindex $::env(CTS_BUFFERS) 0]
set master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(MEMORY_CLOCK_REACH)

# a gate further than MEMORY_CLOCK_REACH from its tap gets a second buffer
# halfway, because one buffer cannot drive that much wire within the
# clock-path slew limit at the slow corner: the west columns of release 1.5
# stand over 100 um from the trunk nets that can clock them early enough
proc feed_gate {index buffer feed tap_x tap_y gate_x gate_y} {
  global block master dbu reach
  set repeater [$block findInst memory_clock_repeater_$index]
  set distance [expr {(abs($tap_x - $gate_x) + abs($tap_y - $gate_y)) / $dbu}]
  if {$distance <= $reach} {
    if {$repeater ne "NULL"} {
      set link [[$repeater findITerm A] getNet]
      [$repeater findITerm A] disconnect
      [$repeater findITerm Y] disconnect
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $link
      [$buffer findITerm Y] connect $feed
    }
    return
  }
  if {$repeater eq "NULL"} {
    set repeater [odb::dbInst_create $block $master memory_clock_repeater_$index]
    set link [odb::dbNet_create $block memory_clock_link_$index]
    $link setSigType CLOCK
    [$buffer findITerm Y] disconnect
    [$buffer findITerm Y] connect $link
    [$repeater findITerm A] connect $link
    [$repeater findITerm Y] connect $feed
    $repeater setPlacementStatus PLACED
  }
  $repeater setLocation [expr {round(($tap_x + $gate_x) / 2)}] [expr {round(($tap_y + $gate_y) / 2)}]
}

set index 0
set tapped {}
foreach entry $gates {
  lassign $entry wrapper memory gate
  set clock_pin [$gate findITerm CLK]
  lassign [$clock_pin getAvgXY] found gate_x gate_y
  set buffer [odb::dbInst_create $block $master memory_clock_buffer_$index]
  set feed [odb::dbNet_create $block memory_clock_$index]
  $feed setSigType CLOCK
  [$buffer findITerm Y] connect $feed
  $clock_pin connect $feed
  $buffer setPlacementStatus PLACED
  set net [leaf_of $wrapper]
  set level 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    incr level
    lassign [nearest_pin $net $gate_x $gate_y] tap_x tap_y
    $buffer setLocation [expr {round($tap_x)}] [expr {round($tap_y)}]
    [$buffer findITerm A] connect $net
    feed_gate $index $buffer $feed $tap_x $tap_y $gate_x $gate_y
    estimate_parasitics -placement
    set slack [memory_hold $memory]
    if {$slack >= $::env(MEMORY_HOLD_TARGET)} {
      break
    }
    [$buffer findITerm A] disconnect
  }
  if {[[$buffer findITerm A] getNet] eq "NULL"} {
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set slack [memory_hold $memory]
  }
  set repeated [expr {[$block findInst memory_clock_repeater_$index] ne "NULL" ? ", repeated halfway" : ""}]
  puts [format "memory clock: %s gate on %s through %s%s, %d levels above its leaf, hold %.1f ps" \
    [$memory getName] [$net getName] [$buffer getName] $repeated $level $slack]
  dict incr tapped [$net getName]
  incr index
}

# a trunk net that feeds memory buffers carries their pins and stubs on top
# of its own sinks, so its driver is the largest buffer (CTS_TAP_BUFFER),
# which keeps the net within the clock-path slew limit at the slow corner
set stronger [[ord::get_db] findMaster $::env(CTS_TAP_BUFFER)]
dict for {name count} $tapped {
  set driver [driver_of [$block findNet $name]]
  if {$driver ne "NULL" && [[$driver getMaster] getName] eq $tree_buffer} {
    $driver swapMaster $stronger
    puts "memory clock: $name feeds $count memory buffers, driver [$driver getName] now $::env(CTS_TAP_BUFFER)"
  }
}
estimate_parasitics -placement

# axil_clk and core_clk are timed as one clock at the ports, so the short
# axil_clk tree is delayed at its root to the core_clk tree's mean latency,
# which spares the hold buffers on every path between the two
proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [[$pin instance] cell]
    if {[get_property [$pin instance] is_macro] || [string match ICG* [get_name $cell]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

set dbu [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm axil_clk] getNet]
lassign [[$block findBTerm axil_clk] getFirstPinLocation] found x y
set step 0
while {1} {
  set gap [expr {[mean_latency core_clk] - [mean_latency axil_clk]}]
  puts [format "axil_clk tree %.1f ps behind core_clk" $gap]
  if {$gap < $::env(AXIL_GAP_LIMIT)} {
    break
  }
  if {$step >= $::env(AXIL_DELAY_BUFFERS)} {
    error [format "axil_clk tree still %.1f ps behind core_clk after %d delay buffers" $gap $step]
  }
  insert_buffer -net [get_nets [$root_net getName]] -buffer_cell $tree_buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 3}]] \
    -buffer_name axil_clock_delay_$step -net_name axil_clock_delay_$step
  estimate_parasitics -placement
  incr step
}

report_clock_latency -corner slow
report_clock_skew -setup
report_clock_skew -hold

# setup at both corners; hold is repaired on routed wires, because padding it
# here on placement estimates gave 6,428 buffers, most at ends that met hold
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

detailed_placement
check_placement -verbose

write_db $::env(OUT).odb
write_def $::env(OUT).def

source flow/read_design.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# the memories leave their clock nets while the tree is built, because the
# builder would give them a macro tree of their own, clocked well before the
# registers at their pins
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend memories $inst
  }
}

build_clock_tree $::env(CTS_ROOT_BUFFER) $::env(CTS_BUFFERS) $::env(CTS_MAX_SKEW)

# a memory's clock pin loads a leaf net with 25 fF and lies at the macro's
# edge, far from the leaf buffer; so each memory gets a tree buffer of its
# own, fed from the net above the leaf that clocks most of its wrapper's
# registers, so that it sees about the registers' latency; the buffer stands
# halfway to the pin, which splits the wire between the two nets' slews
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
  error "clock net [$net getName] has no driving cell"
}

set tree_buffer [lindex $::env(CTS_BUFFERS) 0]
set master [[ord::get_db] findMaster $tree_buffer]
set index 0
foreach inst $memories {
  set leaf [leaf_of [string range [$inst getName] 0 end-[string length .u_ram]]]
  set leaf_buffer [driver_of $leaf]
  set feed [[$leaf_buffer findITerm A] getNet]
  set clock_pin [$inst findITerm clk]
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set x [expr {($leaf_x + $pin_x) / 2}]
  set y [expr {($leaf_y + $pin_y) / 2}]
  set buffer [odb::dbInst_create $block $master memory_clock_buffer_$index]
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "memory [$inst getName] on [$feed getName]"
  incr index
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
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
  if {$gap < 15 || $step >= 16} {
    break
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

source flow/read_design.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# the routed layout as it stands: cells, their status and the pins of every net
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

proc connections {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [connections $net]
}

# slew, capacitance, setup and hold, on parasitics estimated from the
# global routes, which the repairs read
global_route -start_incremental
estimate_parasitics -global_routing
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts "eco: worst setup slack $setup_slack, worst hold slack $hold_slack"

# a layout that meets both is left as it stands
if {$setup_slack < 0 || $hold_slack < 0} {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# only new and resized cells move; the others are locked in place meanwhile
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $changed $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
puts "eco: [dict size $changed] new or resized cells"

# nets whose pins changed or moved are routed again
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set moved [expr {![dict exists $pins $name] || [dict get $pins $name] ne [connections $net]}]
  if {!$moved} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set moved 1
        break
      }
    }
  }
  if {$moved && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(OUT)_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(OUT).v

source flow/read_design.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# the routed layout as it stands: cells, their status and the pins of every net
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

# hold on the extracted wires, which time as sign-off does within a few ps;
# only the ends that miss the margin get buffers
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "route hold: worst hold slack [worst_slack -min], worst setup slack [worst_slack -max]"
global_route -start_incremental
repair_hold $::env(HOLD_SLACK_MARGIN)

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
puts "route hold: [dict size $changed] new or resized cells"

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
puts "route hold: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(OUT)_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

write_db $::env(OUT).odb
write_def $::env(OUT).def

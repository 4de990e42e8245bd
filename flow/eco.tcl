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

# hold is repaired where sign-off reads it: on sign-off's own parasitics of
# this layout when the flow gives them, since the flow's extraction reads the
# worst hold ends up to a few ps better; the flow's reading of the same ends
# is printed beside sign-off's
global_route -start_incremental
if {[info exists ::env(ECO_SPEF_SLOW)] && $::env(ECO_SPEF_SLOW) ne ""} {
  extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
  set flow_hold {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 20] {
    dict set flow_hold [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
  }
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 10] {
    lappend ends [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
  }
  foreach entry [lrange [lsort -real -index 1 $ends] 0 19] {
    lassign $entry name slack
    set flow [expr {[dict exists $flow_hold $name] ? [format "%6.2f ps" [dict get $flow_hold $name]] : "over 20 ps"}]
    puts [format "eco hold end: %-66s sign-off %6.2f ps, flow %s" $name $slack $flow]
  }
} else {
  estimate_parasitics -global_routing
}
# A register clock gate is an ICGx1 that drives a tree buffer. The tree
# builder times that stage faster than the routed layout does, so registers
# behind such gates can see core_clk later than the skew limit allows after
# the earliest register. Each gate on the way to a register later than
# CLOCK_SKEW_AIM after the earliest one is sized up to ICGx2
proc first_gate {pin} {
  set cell [get_cells -of_objects $pin]
  for {set level 0} {$level < 8} {incr level} {
    set clock_pin ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_name $input] in {CLK A}} {
        set clock_pin $input
      }
    }
    if {$clock_pin eq ""} {
      return ""
    }
    set driver ""
    foreach output [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"] {
      set driver [get_cells -of_objects $output]
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICGx1_* [get_property $driver ref_name]]} {
      return [get_full_name $driver]
    }
    set cell $driver
  }
  return ""
}

set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    continue
  }
  lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0 0]
set late_gates {}
foreach entry $arrivals {
  if {[lindex $entry 0] > $earliest + $::env(CLOCK_SKEW_AIM)} {
    set gate [first_gate [lindex $entry 1]]
    if {$gate ne ""} {
      dict set late_gates $gate 1
    }
  }
}
set stronger_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach gate [dict keys $late_gates] {
  [$block findInst [string map {\\ {}} $gate]] swapMaster $stronger_gate
}
puts [format "eco: core_clk registers from %.1f to %.1f ps, %d clock gates sized up" $earliest \
  [lindex $arrivals end 0] [dict size $late_gates]]

# In shift mode the reset pins reach the functional flip-flops through the
# reset synchronizers' test bypass, under the same 740 ps bound as their
# other paths. Freeing test_mode times those paths here as well, so that
# they are repaired with the rest; test_mode feeds nothing else.
unset_case_analysis [get_ports test_mode]

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts "eco: worst setup slack $setup_slack, worst hold slack $hold_slack"

# a layout that meets both margins is left as it stands
if {$setup_slack < 0} {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
if {$hold_slack < $::env(ECO_HOLD_MARGIN)} {
  repair_hold $::env(ECO_HOLD_MARGIN)
}
puts "eco: after repair, worst setup slack [worst_slack -max], worst hold slack [worst_slack -min]"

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
  if {$moved} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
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

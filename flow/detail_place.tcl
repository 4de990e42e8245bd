source flow/read_design.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# a buffer at each port, then slew, capacitance and fanout (scan_en among them)
buffer_ports
repair_design

# setup against ideal clocks; hold waits for the clock tree
repair_timing -setup

# the buffer at each port stays from here on, because a later setup repair
# once took out the one of axil_rst_n and left the pin on logic
foreach port [get_ports *] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    if {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set_dont_touch [get_cells -of_objects $pin]
    }
  }
}

# each memory's clock gate stands in the first row beside the memory's clock
# pin, past the halo, so that the gated net to the pin stays a few um long
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_bottom [expr {[[$block getCoreArea] yMin] / $dbu}]
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  set wrapper [string range [$memory getName] 0 end-[string length .u_ram]]
  set gate [$block findInst $wrapper.u_clock_gate.u_icg]
  if {$gate eq "NULL"} {
    error "memory [$memory getName] has no clock gate"
  }
  set box [$memory getBBox]
  lassign [[$memory findITerm clk] getAvgXY] found pin_x pin_y
  set gate_width [expr {[[$gate getMaster] getWidth] / $dbu}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] / $dbu - $::env(MACRO_HALO) - $gate_width - 0.2}]
  } else {
    set x [expr {[$box xMax] / $dbu + $::env(MACRO_HALO) + 0.2}]
  }
  set y [expr {$core_bottom + floor(($pin_y / $dbu - $core_bottom) / 0.27) * 0.27}]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
}

detailed_placement
optimize_mirroring
check_placement -verbose

# the spares keep the place that legalization gave them, and the map records
# it; the spare check holds the final layout to this map
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set map [open $::env(OUT)_spares.txt w]
puts $map "# instance cell cluster x y orientation (um, lower left corner)"
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [list [$inst getName] $inst]
  }
}
foreach entry [lsort -index 0 $spares] {
  set inst [lindex $entry 1]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster
  puts $map [format "%s %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $cluster \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]
}
close $map
puts "spares: [llength $spares] placed and kept"

write_db $::env(OUT).odb
write_def $::env(OUT).def

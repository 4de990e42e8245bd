read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the macro nearest the core's south-west corner
set macro ""
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$macro eq "" || $x + $y < $nearest} {
    set macro $inst
    set nearest [expr {$x + $y}]
  }
}

# it moves 1 um toward its pins, into its own halo, and its nets are
# routed again, since extraction refuses an open net
set box [$macro getBBox]
set nets {}
set pin_x 0
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    lappend nets $net
    set pin_x [expr {$pin_x + [[$iterm getBBox] xCenter]}]
  }
}
set step [expr {$pin_x / [llength $nets] < [$box xCenter] ? -$dbu : $dbu}]
lassign [$macro getLocation] x y
puts "fault: [$macro getName] moves [expr {$step / $dbu}] um in x, toward its pins"
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $step}] $y
$macro setPlacementStatus FIRM
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route

write_db $::env(DATABASE)
write_def $::env(DEF)

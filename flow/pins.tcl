source flow/read_design.tcl

# every signal pin stands where release 1.4 placed it, so that the hub's
# abstract and its wiring to the block stay as they were; release 1.4 placed
# each interface in the middle 40% of its edge (payload west, samples east,
# registers north, test ports and the core clock south) by wire length
set block [ord::get_db_block]
set placed {}
set places [open $::env(PIN_PLACES)]
foreach line [split [read $places] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin places: no port $name"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set placed $name 1
}
close $places

foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$port getName]]} {
    error "pin places: port [$port getName] has no place"
  }
}
puts "pins: [dict size $placed] placed as in release 1.4"

write_db $::env(OUT).odb
write_def $::env(OUT).def

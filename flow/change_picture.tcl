foreach lef $::env(LEF) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the used spares and the rerouted nets of the metal-only change, over the
# area that they span with a margin
set spares {}
set map [open $::env(USED)]
while {[gets $map line] >= 0} {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend spares [lindex $line 1]
  }
}
close $map
set nets {}
set list [open $::env(CHANGED_NETS)]
while {[gets $list name] >= 0} {
  if {$name ne ""} {
    lappend nets $name
  }
}
close $list

set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $spares {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {8 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "change picture: area $area um, [llength $spares] spares, [llength $nets] nets"

gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  foreach name $nets {
    select -type Net -name $name -highlight 1
  }
  foreach name $spares {
    select -type Inst -name $name -highlight 0
  }
  save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(OUT).png
} false

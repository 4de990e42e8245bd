read_liberty $::env(MODEL)

set cells [get_lib_cells -quiet */fltx]
if {[llength $cells] != 1} {
  puts "FAIL $::env(MODEL): [llength $cells] cells named fltx"
  exit 1
}
foreach pin [get_lib_pins -of_objects $cells] {
  puts "pin [get_name $pin] [get_property $pin direction]"
}
set arcs 0
foreach arc_set [$cells timing_arc_sets] {
  incr arcs
}
puts "arcs $arcs"

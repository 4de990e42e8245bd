source flow/views_read.tcl

# the register that each budget counts from, and its clock arrival, in ps
set out [open $::env(OUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "$name: no reference register, so the tree is not seen as built"
  }
  set pin [lindex $words $at+1]
  set early [expr {[get_property $pin arrival_min_rise] - $edge}]
  set late [expr {[get_property $pin arrival_max_rise] - $edge}]
  puts $out [format "clock %s %s %.3f %.3f %.3f" $name [get_full_name $pin] $early $late [mean_clock_arrival $name]]
}
close $out

write_port_slacks $::env(SLACKS)

# every pin of a clock's network from its source ports, through buffers,
# inverters, gates and muxes, down to the clock pins of registers and macros
proc clock_network {clock} {
  set pins {}
  set sinks {}
  set nets {}
  set passed {}
  foreach source [get_property $clock sources] {
    lappend pins $source
    lappend nets {*}[get_nets -quiet -of_objects $source]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      lappend pins $pin
      set instance [get_cells -of_objects $pin]
      if {[get_property $instance is_macro] || [get_property $instance is_memory]
          || ([get_property $instance is_sequential] && ![get_property $instance is_clock_gate])} {
        lappend sinks $pin
        continue
      }
      set name [get_full_name $instance]
      if {[dict exists $passed $name]} {
        continue
      }
      dict set passed $name 1
      foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        lappend pins $output
        lappend nets {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  return [list $pins $sinks]
}

# driver pins of the network whose nets the parasitics leave out
proc unannotated_drivers {pins} {
  global unannotated
  set missing {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "output" && [dict exists $unannotated [get_full_name $pin]]} {
      lappend missing [get_full_name $pin]
    }
  }
  return $missing
}

# a failure goes to the report and to the log
proc failure {text} {
  global report failures
  incr failures
  puts $report "FAIL $text"
  puts "FAIL $text"
}

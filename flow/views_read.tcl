foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(DATABASE)

# parasitics ahead of the constraints, so that the port budgets find their
# reference registers on the extracted wires, as sign-off does
read_spef $::env(SPEF)

# the tree is built, so the constraints count port budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# a driver without parasitics is fine only on a net that nothing reads
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set unread 0
set missing {}
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {$net ni {"" NULL}} {
    foreach pin [get_pins -quiet -of_objects $net] {
      incr loads [expr {[get_property $pin direction] eq "input"}]
    }
    foreach port [get_ports -quiet -of_objects $net] {
      incr loads [expr {[get_property $port direction] eq "output"}]
    }
  }
  if {$driver eq "" || $loads} {
    lappend missing $name
  } else {
    incr unread
  }
}
if {[llength $missing]} {
  error "[llength $missing] loaded nets have no parasitics in $::env(SPEF), first [lindex $missing 0]"
}
puts "parasitics: $::env(SPEF), every loaded net annotated, $unread unread drivers without"

# worst setup and hold slack at each port that has a clocked budget, in ps
proc write_port_slacks {path} {
  set out [open $path w]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {[string is double -strict $setup] && [string is double -strict $hold] && abs($setup) < 1e20} {
      puts $out [format "%s %.2f %.2f" [get_full_name $port] $setup $hold]
    }
  }
  close $out
}

source flow/read_design.tcl

# scan paths are timed as in shift, the mode in which they are used
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set block [ord::get_db_block]

proc passes_on {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match hold* [$inst getName]] || [string match INV* $name] || [string match BUF* $name]}
}

# the ends behind a hold buffer, through buffers and inverters
proc ends_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes_on $inst] && ![[$inst getMaster] isSequential]} {
      lappend found {*}[ends_of [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc end_class {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return "memory input"
  }
  if {$pin eq "SI"} {
    return "scan input"
  }
  if {![[$inst getMaster] isSequential]} {
    return "other"
  }
  set name "[$inst getName]/$pin"
  set path [find_timing_paths -to [get_pins $name] -path_delay min -group_path_count 1]
  set launch [get_name [get_property $path startpoint_clock]]
  set capture [get_name [$path target_clk]]
  if {$launch ne $capture} {
    return "register, $launch to $capture"
  }
  return "register, within $capture"
}

# each buffer counts once, under the class of its ends
set classes {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set kinds [lsort -unique [lmap iterm [ends_of [[$inst findITerm Y] getNet]] { end_class $iterm }]]
  dict incr classes [join $kinds " + "]
}

set report [open $::env(OUT)_buffers.txt w]
puts $report [format "%-44s %8s" "class of the ends" buffers]
foreach class [lsort [dict keys $classes]] {
  puts $report [format "%-44s %8d" $class [dict get $classes $class]]
}
puts $report [format "%-44s %8d" total $total]
close $report

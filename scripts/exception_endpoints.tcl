# record each path exception as the SDC reads it. False paths are held back,
# as they would hide the paths that they name
set exceptions {}
foreach command {set_max_delay set_min_delay set_multicycle_path set_false_path} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    global exceptions
    lappend exceptions [list COMMAND $args]
    if {"COMMAND" ne "set_false_path"} {
      uplevel 1 [list sdc_COMMAND {*}$args]
    }
  }]
}

source scripts/read_timing.tcl
source scripts/clock_network.tcl

set mode $::env(MODE)
set path_limit 1000
set report [open $::env(OUT) w]
set failures 0
puts $report "path exceptions of $::env(SDC), mode $mode, parasitics $parasitics"

# the line of each call, counted in the SDC's text, which has no loops or procs
set sdc_name [file tail $::env(SDC)]
set lines {}
set number 0
set text ""
foreach line [split [read [set file [open $::env(SDC)]]] "\n"] {
  incr number
  if {$text eq ""} {
    set first $number
  }
  append text $line
  if {[string index $line end] eq "\\"} {
    continue
  }
  if {[regexp {^\s*(set_max_delay|set_min_delay|set_multicycle_path|set_false_path)\s} $text]} {
    lappend lines $first
  }
  set text ""
}
close $file
if {[llength $lines] != [llength $exceptions]} {
  failure "[llength $exceptions] exceptions read, [llength $lines] exception lines in $sdc_name"
  set lines [lrepeat [llength $exceptions] ?]
}

# a register or pin class: bit indices as [*]
proc pin_class {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

set total 0
set inside_total 0
foreach exception $exceptions line $lines {
  lassign $exception command arguments
  set site $sdc_name:$line

  # the exception's own objects, as its line matched them
  set filter {}
  set starts {}
  set words {}
  set empty {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(?:rise_|fall_)?(from|to|through)$} $word -> kind]} {
      set objects [lindex $arguments [incr at]]
      set names [lmap object $objects { get_full_name $object }]
      if {[llength $names] > 3} {
        set names [concat [lrange $names 0 2] and [expr {[llength $names] - 3}] more]
      }
      append words " $word {[join $names]}"
      if {[llength $objects] == 0} {
        lappend empty $word
      }
      lappend filter $word $objects
      if {$kind ne "to"} {
        lappend starts $word $objects
      }
    } else {
      append words " $word"
    }
  }
  puts $report ""
  puts $report "exception $site $command$words"
  foreach word $empty {
    failure "$site $command: $word matches nothing"
  }
  if {[llength $empty]} {
    continue
  }
  if {![llength $filter]} {
    failure "$site $command names no -from, -to or -through"
    continue
  }

  # every endpoint of the paths that it names, on either side
  set ends {}
  foreach end [find_timing_paths {*}$filter -path_delay min_max -group_path_count 10000000] {
    dict set ends [get_full_name [get_property $end endpoint]] [get_property $end endpoint]
  }
  if {![dict size $ends]} {
    failure "$site $command matches no path"
    continue
  }

  # each endpoint with the clocks of every path into it: all paths that
  # differ in their pins, up to path_limit
  set classes {}
  set inside 0
  foreach name [lsort -dictionary [dict keys $ends]] {
    set pin [dict get $ends $name]
    set paths [find_timing_paths {*}$starts -to $pin -path_delay max -group_path_count $path_limit \
      -endpoint_path_count $path_limit -unique_paths_to_endpoint]
    if {[llength $paths] >= $path_limit} {
      failure "$site $name: $path_limit paths or more, clocks not all seen"
    }
    set launch {}
    set capture {}
    set start_classes {}
    foreach path $paths {
      dict set launch [clock_name [get_property $path startpoint_clock]] 1
      dict set capture [clock_name [get_property $path endpoint_clock]] 1
      dict set start_classes [pin_class [get_full_name [get_property $path startpoint]]] 1
    }
    set launch [lsort [dict keys $launch]]
    set capture [lsort [dict keys $capture]]
    set same [lmap clock $launch { if {$clock eq "none" || $clock ni $capture} continue; set clock }]
    if {[llength $same]} {
      incr inside
    }
    puts $report [format "  endpoint %s launch %s capture %s paths %d%s" $name [join $launch ,] [join $capture ,] \
      [llength $paths] [expr {[llength $same] ? " inside [join $same ,]" : ""}]]
    set key [list [pin_class $name] [join $launch ,] [join $capture ,] [join [lsort [dict keys $start_classes]]]]
    dict incr classes $key
  }

  # the same by class, with the classes of the startpoints
  foreach key [lsort -index 0 [dict keys $classes]] {
    lassign $key class launch capture from
    puts $report [format "  class %5d %s launch %s capture %s from %s" [dict get $classes $key] $class $launch $capture $from]
  }
  puts $report [format "count %s %s %d endpoints, %d inside one clock" $site $command [dict size $ends] $inside]
  incr total [dict size $ends]
  incr inside_total $inside
}

puts $report ""
puts $report "excepted endpoints $mode: $total in [llength $exceptions] exceptions, $inside_total with a path inside one clock"
puts $report "exception endpoints $mode: [expr {$failures ? "FAIL" : "PASS"}], $failures failures"
close $report
puts "exception endpoints $mode: [expr {$failures ? "FAIL" : "PASS"}], $total endpoints in [llength $exceptions] exceptions"
exit [expr {$failures ? 1 : 0}]

source flow/read_design.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  expr {[llength [$net getBTerms]] + [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]}
}

proc passes {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

proc port_point {name} {
  lassign [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] found x y
  if {!$found} {
    error "$name has no pin"
  }
  list $x $y
}

# the scan inputs and scan output ports that a net reaches through buffers
# and inverters, as repair left them
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[passes $inst]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# the chains as stitched: index, clock, length, first and last flip-flop
set chains {}
set in [open $::env(CHAINS)]
foreach line [split [read $in] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} {
    continue
  }
  if {[llength $words] != 5 || ![string is integer -strict [lindex $words 0]]} {
    error "unparsed line in $::env(CHAINS): $line"
  }
  dict set chains [lindex $words 0] [lrange $words 1 end]
}
close $in
if {[dict size $chains] != 8} {
  error "$::env(CHAINS) lists [dict size $chains] chains, not 8"
}

# the order a chain has now, traced from its scan input
proc traced_order {index length first last} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set order {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $index: [llength $loads] scan loads after [llength $order] flip-flops"
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        error "chain $index ends on [$object getName]"
      }
      break
    }
    if {[llength $order] > $length} {
      error "chain $index runs past its $length flip-flops"
    }
    lappend order $object
    set net [[$object findITerm QN] getNet]
  }
  if {[llength $order] != $length || [[lindex $order 0] getName] ne $first || [[lindex $order end] getName] ne $last} {
    error "chain $index does not match its line in $::env(CHAINS)"
  }
  return $order
}

# the pin where the path to scan_out leaves the last flip-flop's output:
# buffers that serve only that path move with it, and a shared buffer stays
proc scan_out_entry {index last} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set pin $bterm
  set net [$bterm getNet]

  # The entry is the farthest pin from the port on the single-load path
  # with an even number of inverters after it. Repair may put an inverter
  # pair's first half on that path, whose input carries the inverted copy.
  set entry $pin
  set inversions 0
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      error "scan_out\[$index\]: net [$net getName] has no driver"
    }
    set inst [$source getInst]
    if {$inst eq $last || [load_count $net] > 1 || ![passes $inst]} {
      break
    }
    incr inversions [string match INV* [[$inst getMaster] getName]]
    set pin [$inst findITerm A]
    if {$inversions % 2 == 0} {
      set entry $pin
    }
    set net [$pin getNet]
  }

  # the port must see the flip-flop's output unchanged, as the stitch left it
  while {$inst ne $last} {
    if {![passes $inst]} {
      error "scan_out\[$index\] is not driven by [$last getName]"
    }
    incr inversions [string match INV* [[$inst getMaster] getName]]
    set inst [[driver [[$inst findITerm A] getNet]] getInst]
  }
  if {$inversions % 2} {
    error "scan_out\[$index\] hangs on an inverted copy of [$last getName]"
  }
  return $entry
}

proc nearest {point items} {
  lassign $point x y
  set best 0
  set shortest inf
  set position 0
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set best $position
    }
    incr position
  }
  return $best
}

# leaf changes and wire length from scan_in to scan_out, in um
proc measure {order index} {
  global dbu
  set point [port_point "scan_in\[$index\]"]
  set leaf ""
  set changes -1
  set length 0
  foreach inst $order {
    set here [center $inst]
    set length [expr {$length + abs([lindex $here 0] - [lindex $point 0]) + abs([lindex $here 1] - [lindex $point 1])}]
    set point $here
    set net [[$inst findITerm CLK] getNet]
    if {$net ne $leaf} {
      incr changes
      set leaf $net
    }
  }
  set here [port_point "scan_out\[$index\]"]
  set length [expr {$length + abs([lindex $here 0] - [lindex $point 0]) + abs([lindex $here 1] - [lindex $point 1])}]
  list $changes [expr {$length / $dbu}]
}

# leaf groups in nearest-neighbour order of their leaf buffers from the scan
# input, each entered at the flip-flop nearest the one before
proc leaf_order {order index} {
  set groups {}
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups $net [list $inst {*}[center $inst]]
  }
  set leaves {}
  dict for {net members} $groups {
    set source [driver $net]
    if {$source eq ""} {
      error "clock net [$net getName] has no driver"
    }
    lappend leaves [list $net {*}[center [$source getInst]]]
  }
  set start [port_point "scan_in\[$index\]"]
  set leaf_point $start
  set point $start
  set relinked {}
  while {[llength $leaves]} {
    set next [nearest $leaf_point $leaves]
    set leaf [lindex $leaves $next]
    set leaves [lreplace $leaves $next $next]
    set leaf_point [lrange $leaf 1 2]
    set members [dict get $groups [lindex $leaf 0]]
    while {[llength $members]} {
      set next [nearest $point $members]
      set member [lindex $members $next]
      set members [lreplace $members $next $next]
      lappend relinked [lindex $member 0]
      set point [lrange $member 1 2]
    }
  }
  return [list [dict size $groups] $relinked]
}

set lines {}
set emptied {}
dict for {index chain} $chains {
  lassign $chain clock length first last
  set order [traced_order $index $length $first $last]
  foreach inst $order {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name]
        || [regexp {\.(meta|stable)(\\?\[[0-9]+\\?\])?\$} $name]} {
      error "chain $index holds $name"
    }
  }
  lassign [measure $order $index] changes_before wire_before
  lassign [leaf_order $order $index] groups relinked
  lassign [measure $relinked $index] changes_after wire_after

  # relink: each scan input on its new predecessor's output, the first on the
  # scan input's net and the path to scan_out moved to the new last flip-flop
  set head [[[lindex $order 0] findITerm SI] getNet]
  set tail [scan_out_entry $index [lindex $order end]]
  lappend emptied [[$tail getNet] getName]
  set net $head
  foreach inst $relinked {
    set input [$inst findITerm SI]
    if {[$input getNet] ne $net} {
      lappend emptied [[$input getNet] getName]
      $input disconnect
      $input connect $net
    }
    set net [[$inst findITerm QN] getNet]
  }

  # a port buffer is dont_touch; it is freed for the move and protected again
  if {[$tail getNet] ne $net} {
    set kept [expr {[string match *dbITerm* $tail] && [[$tail getInst] isDoNotTouch]}]
    if {$kept} {
      [$tail getInst] setDoNotTouch 0
    }
    $tail disconnect
    $tail connect $net
    if {$kept} {
      [$tail getInst] setDoNotTouch 1
    }
  }

  lappend lines [format "%d %s %d %s %s" $index $clock [llength $relinked] \
    [[lindex $relinked 0] getName] [[lindex $relinked end] getName]]
  puts [format "relink: chain %d %s, %d flip-flops, %d leaf groups, leaf changes %d before %d after,\
    wire %.0f um before %.0f um after" $index $clock [llength $relinked] $groups \
    $changes_before $changes_after $wire_before $wire_after]
}

# buffers and inverters that served only the old links are removed
set removed 0
foreach name [lsort -unique $emptied] {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![load_count $net]} {
    set source [driver $net]
    if {$source eq "" || ![passes [$source getInst]] || [[$source getInst] isDoNotTouch]} {
      break
    }
    set inst [$source getInst]
    set feed [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $feed
  }
}
puts "relink: $removed buffers and inverters left without a load removed"

write_db $::env(OUT).odb
write_def $::env(OUT).def
set report [open $::env(OUT)_chains.txt w]
puts $report [join $lines "\n"]
close $report

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc netlist_name {name} {
  string map {\\[ [ \\] ]} $name
}

# buffers and inverters that a chain may pass, as hold repair leaves them
proc passes {master} {
  regexp {^(BUF|HB|INV)} [$master getName]
}

proc inverts {master} {
  string match INV* [$master getName]
}

# the scan input pins and scan output ports that a net leads to through
# buffers and inverters, with the inversions on the way; functional loads and
# ports are left aside
proc chain_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets end] net inversions
    set nets [lrange $nets 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop [$inst getName]/SI $inst $inversions]
      } elseif {[passes $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inversions + [inverts $master]}]]
          }
        }
      }
    }
  }
  return $found
}

# the port that drives a pin through buffers, inverters and clock gates, with the inversions
proc source_port {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [$driver getMaster]
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || (![passes $master] && ![string match ICG* [$master getName]])} {
      break
    }
    incr inversions [inverts $master]
    set net [$input getNet]
  }
  return {}
}

# the stitched chains: index, clock, length, first and last flip-flop
set listed {}
set in [open $::env(CHAIN_LIST)]
foreach line [split [read $in] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5 || ![string is integer -strict [lindex $line 0]]} {
    error "unparsed line in $::env(CHAIN_LIST): $line"
  }
  dict set listed [lindex $line 0] [lrange [split $line] 1 end]
}
close $in

set out [open $::env(OUT) w]
puts $out "# scan chains of fltx, written by make views (flow/views_scan.tcl) from the final layout"
puts $out "# chains shift on the rising edge of their clock with test_mode and scan_en at 1; each flip-flop"
puts $out "# is listed from scan_in on, + where it holds the bit shifted in and - where it holds its complement"
set failures {}
dict for {index chain} $listed {
  lassign $chain clock length first last
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "chain $index: no net on $scan_in"
    continue
  }

  # follow the chain from its input port to its output port
  set flops {}
  set seen {}
  set inversions 0
  set net [$bterm getNet]
  set ended 0
  while {!$ended} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set places [lmap load $loads { lindex $load 1 }]
      lappend failures "chain $index: after [llength $flops] flip-flops the chain leads to [llength $loads] places: $places"
      break
    }
    lassign [lindex $loads 0] kind name object passed
    incr inversions $passed
    if {$kind eq "port"} {
      if {$name ne $scan_out} {
        lappend failures "chain $index ends on $name, not $scan_out"
      }
      set ended 1
      continue
    }
    if {[dict exists $seen $object]} {
      lappend failures "chain $index: a loop at [$object getName]"
      break
    }
    dict set seen $object 1
    lappend flops [list $object [expr {$inversions % 2}]]
    set output [$object findITerm QN]
    if {$output ne "NULL"} {
      incr inversions
    } else {
      set output [$object findITerm Q]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      lappend failures "chain $index: [$object getName] drives nothing"
      break
    }
  }
  if {!$ended} {
    continue
  }

  # against the stitching's list, and each flip-flop's clock and scan enable
  if {[llength $flops] != $length} {
    lappend failures "chain $index has [llength $flops] flip-flops, the list $length"
  }
  if {[[lindex $flops 0 0] getName] ne $first || [[lindex $flops end 0] getName] ne $last} {
    lappend failures "chain $index runs from [[lindex $flops 0 0] getName] to [[lindex $flops end 0] getName], not as listed"
  }
  foreach flop $flops {
    set inst [lindex $flop 0]
    if {[string match spare_* [$inst getName]]} {
      lappend failures "chain $index holds spare [$inst getName]"
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend failures "chain $index: [$inst getName] is no rising-edge scan flip-flop"
    }
    set port [source_port [$inst findITerm CLK]]
    if {$port ne [list $clock 0]} {
      lappend failures "chain $index: [$inst getName] is clocked from '$port', not $clock"
    }
    # the repair may buffer scan_en with inverter pairs, which keep its polarity
    set port [source_port [$inst findITerm SE]]
    if {[lindex $port 0] ne "scan_en" || [lindex $port 1] % 2} {
      lappend failures "chain $index: [$inst getName] takes its scan enable from '$port', not scan_en"
    }
  }
  puts $out [format "chain %d in %s out %s clock %s length %d inverted %s" $index $scan_in $scan_out $clock \
    [llength $flops] [expr {$inversions % 2 ? "yes" : "no"}]]
  set position 0
  foreach flop $flops {
    puts $out [format "  %d %s %s" [incr position] [expr {[lindex $flop 1] ? "-" : "+"}] \
      [netlist_name [[lindex $flop 0] getName]]]
  }
  puts $out "end chain $index"
}

# spare flip-flops are on no chain, and the description leaves them out
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    incr spares
  }
}
puts $out "# $spares spare flip-flops (spare_*) are on no chain and left out"
close $out

foreach failure [lrange $failures 0 19] {
  puts "FAIL scan: $failure"
}
if {[dict size $listed] == 0} {
  lappend failures "no chain in $::env(CHAIN_LIST)"
}
puts "scan description $::env(OUT): [dict size $listed] chains, [expr {[llength $failures] ? "FAIL, [llength $failures] failures" : "PASS"}]"
if {[llength $failures]} {
  file rename -force $::env(OUT) $::env(OUT).failed
  exit 1
}

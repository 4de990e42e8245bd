source flow/read_design.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the clock port behind a register, through clock gates and buffers
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
}

# scan flip-flops by clock domain, with their places
set domains {}
foreach inst [$block getInsts] {
  # spare flip-flops stay off every chain, whenever they are inserted
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] [list $inst [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# a chain runs up the west half of its area and back down the east half, in
# bands that it crosses alternately, so it starts and ends near the south
# edge where the scan ports are
proc route_chain {flops} {
  set band 10.0
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {up down} {
    set bands {}
    foreach flop $part {
      dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set turn 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {$turn} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap flop $row { lindex $flop 0 }]
      set turn [expr {!$turn}]
    }
  }
  return $order
}

# chain 0 on mac_clk, 1 on axil_clk, 2 to 7 on core_clk in slices west to east
set chains [list [route_chain [dict get $domains mac_clk]] [route_chain [dict get $domains axil_clk]]]
set core_flops [lsort -real -index 1 [dict get $domains core_clk]]
set slices 6
set count [llength $core_flops]
for {set slice 0} {$slice < $slices} {incr slice} {
  set first [expr {$slice * $count / $slices}]
  set last [expr {($slice + 1) * $count / $slices - 1}]
  lappend chains [route_chain [lrange $core_flops $first $last]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# stitch; the scan outputs leave their tie cells for the last QN of each chain
set report [open $::env(OUT)_chains.txt w]
set index 0
set links 0
foreach chain $chains clock {mac_clk axil_clk core_clk core_clk core_clk core_clk core_clk core_clk} {
  set net [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output_pin [$inst findITerm QN]
    set net [$output_pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[incr links]"]
      $output_pin connect $net
    }
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$output getNet]
  $output disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $tie_net
  }
  $output connect $net
  puts $report [format "%d %s %d %s %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report

write_db $::env(OUT).odb
write_def $::env(OUT).def

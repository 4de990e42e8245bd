# metal-only change on the routed base: spare cells take the patch's gates,
# and only connections change. No cell is added, moved, resized or removed.

read_db $::env(IN_DB)
set block [ord::get_db_block]
set out $::env(OUT)

# free spares by kind, from their names and their tie
set spare_kinds {dff0 dff dff1 dff inv0 inv inv1 inv nand2 nand2 nor2 nor2 and2 and2 or2 or2 xor2 xor2 aoi22 aoi22 oai22 oai22 buf buf}
array set kind_of $spare_kinds
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c[0-9]+)_([a-z0-9]+)$} [$inst getName] -> cluster suffix]} {
    continue
  }
  if {![info exists kind_of($suffix)]} {
    continue
  }
  lappend free [list $inst $kind_of($suffix) $cluster]
}
puts "patch: [llength $free] spare gates and flip-flops"

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / 1000.0}]
}

set changed [dict create]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

# a net of the base, or a new one of the patch
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco_* $name]} {
    error "patch: no net $name in the base"
  }
  return [odb::dbNet_create $block $name]
}

# spares and their ties are dont_touch: the flags are lifted for the move
# only, so that a later repair still leaves the used spares alone
proc move_pin {inst pin net_name} {
  global changed
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  set inst_flag [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    set old_flag [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_flag
  }
  set net [patch_net $net_name]
  $iterm connect $net
  $inst setDoNotTouch $inst_flag
  dict set changed $net_name 1
}

# nearest free spare of a kind
proc take_spare {kind anchor} {
  global free
  set best -1
  set best_distance 1e9
  set index 0
  foreach entry $free {
    lassign $entry inst entry_kind cluster
    if {$entry_kind eq $kind} {
      set d [distance [location $inst] [location $anchor]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    incr index
  }
  if {$best < 0} {
    error "patch: no free spare of kind $kind"
  }
  set entry [lindex $free $best]
  set free [lreplace $free $best $best]
  return [list {*}$entry $best_distance]
}

# nearest leaf buffer of a clock's tree
proc nearest_leaf {clock inst} {
  set best NULL
  set best_distance 1e9
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "clknet_leaf_*_$clock" [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set d [distance [location [$driver getInst]] [location $inst]]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "patch: no leaf net of $clock"
  }
  return [list $best $best_distance]
}

set map [open $out/patch_map.txt w]
puts $map "# name spare cluster cell function distance-to-anchor-um clock-leaf"
set patch [open $::env(PATCH)]
while {[gets $patch line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    flop {
      lassign $words - name anchor_name clock q_net d_pin
      lassign [take_spare dff [find_inst $anchor_name]] inst - cluster d
      lassign [nearest_leaf $clock $inst] leaf -
      move_pin $inst CLK [$leaf getName]
      move_pin $inst QN $q_net
      lassign [split $d_pin =] pin net_name
      move_pin $inst $pin $net_name
      puts $map [format "%s %s %s %s %s %.2f %s" $name [$inst getName] $cluster [[$inst getMaster] getName] "flip-flop on $clock" $d [$leaf getName]]
    }
    gate {
      set inputs [lassign $words - name kind anchor_name y_net]
      lassign [take_spare $kind [find_inst $anchor_name]] inst - cluster d
      move_pin $inst Y $y_net
      foreach input $inputs {
        lassign [split $input =] pin net_name
        move_pin $inst $pin $net_name
      }
      puts $map [format "%s %s %s %s %s %.2f -" $name [$inst getName] $cluster [[$inst getMaster] getName] $kind $d]
    }
    pin {
      lassign $words - inst_name pin net_name
      move_pin [find_inst $inst_name] $pin $net_name
    }
    default {
      error "patch: cannot read '$line'"
    }
  }
}
close $patch
close $map

# every net whose pins changed loses its wires and is routed again
set nets [lsort [dict keys $changed]]
set list [open $out/changed_nets.txt w]
foreach name $nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list $name
}
close $list
puts "patch: [llength $nets] nets changed"

# base gates that the change leaves without a load, and inputs left open
set report [open $out/patch_check.txt w]
foreach name $nets {
  set net [$block findNet $name]
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength $drivers] > 0 && [llength [$net getBTerms]] == 0} {
    puts $report "without load: [join $drivers] (net $name)"
  }
}
set open_inputs 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      puts $report "open input: [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_inputs
    }
  }
}
close $report
if {$open_inputs > 0} {
  error "patch: $open_inputs inputs left open"
}

write_def $out/patched.def
write_db $out/patched.odb

foreach lef $::env(LEF) {
  read_lef $lef
}

# a net's shapes as one sorted list, from its regular or its special wiring
set shape [odb::dbShape]
set shape_walk [odb::dbWireShapeItr]

proc box_text {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc wire_shapes {net} {
  global shape shape_walk
  set shapes {}
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend shapes "via [$via getName] [box_text [$box getBox]]"
        } else {
          lappend shapes "[[$box getTechLayer] getName] [box_text [$box getBox]]"
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    $shape_walk begin [$net getWire]
    while {[$shape_walk next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes "via [$via getName] [box_text [$shape getBox]]"
      } else {
        lappend shapes "[[$shape getTechLayer] getName] [box_text [$shape getBox]]"
      }
    }
  }
  lsort $shapes
}

# wiring of every unchanged net in the patched layout, and the wires of the
# nets with a non-default rule (the clock trunks), each with the spacing that
# its rule adds to the layer's own
read_def $::env(PATCHED_DEF)
set base {}
set trunk_wires {}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    dict set base [$net getName] [wire_shapes $net]
  }
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  incr trunk_nets
  foreach item [dict get $base [$net getName]] {
    lassign $item layer_name x1 y1 x2 y2
    if {$layer_name eq "via"} {
      continue
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra > 0} {
      lappend trunk_wires [list $layer_name [expr {$x1 - $extra}] [expr {$y1 - $extra}] \
        [expr {$x2 + $extra}] [expr {$y2 + $extra}]]
    }
  }
}
odb::dbChip_destroy [[ord::get_db] getChip]

# the same layout with those nets held as special wiring; each must read
# back with exactly the shapes that it had as regular wiring
read_def $::env(HELD_DEF)
set block [ord::get_db_block]
set held {}
set changed {}
set different {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $base $name]} {
    continue
  }
  if {[$net isSpecial]} {
    lappend held $net
    if {[wire_shapes $net] ne [dict get $base $name]} {
      lappend different $name
    }
  } else {
    lappend changed $net
  }
}
puts "metal route: [llength $held] nets held, [llength $changed] to route"
if {[llength $held] + [llength $changed] != [dict size $base]} {
  error "metal route: [dict size $base] nets in the patched layout, [llength $held] held and [llength $changed] to route"
}
set listed [open $::env(CHANGED_NETS)]
set names [lsort [split [string trim [read $listed]] "\n"]]
close $listed
if {[lsort [lmap net $changed { $net getName }]] ne $names} {
  error "metal route: the nets left to route are not those of $::env(CHANGED_NETS)"
}
if {[llength $different] > 0} {
  error "metal route: [llength $different] held nets read back with other shapes: [lrange $different 0 9]"
}

# held nets lose their non-default rule, so the router would keep only the
# layer's own spacing from a clock trunk: each trunk wire stands behind an
# obstruction grown by the spacing that its rule adds, for this session only
set obstructions {}
foreach wire $trunk_wires {
  lassign $wire layer_name x1 y1 x2 y2
  lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2]
}
puts "metal route: [llength $obstructions] obstructions keep the rule's spacing from the wires of $trunk_nets nets"

# the router takes special wiring as fixed but loads regular wires and moves
# them to make way, so only the changed nets are regular here
set_routing_layers -signal $::env(METAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route
detailed_route -output_drc $::env(OUT)_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
if {[llength [$block getObstructions]] > 0} {
  error "metal route: [llength [$block getObstructions]] obstructions left in the block"
}

# the held nets after routing
set moved {}
foreach net $held {
  if {[wire_shapes $net] ne [dict get $base [$net getName]]} {
    lappend moved [$net getName]
  }
}
if {[llength $moved] > 0} {
  error "metal route: [llength $moved] held nets changed in routing: [lrange $moved 0 9]"
}
puts "metal route: every held net has its shapes of the patched layout"

set unrouted {}
foreach net $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "metal route: changed nets without wiring: $unrouted"
}

write_def $::env(OUT).def

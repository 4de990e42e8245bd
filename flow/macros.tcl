set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# spacing on the site grid: a channel of rows between two halos
set site_width 0.054
set row_height 0.27
set halo [expr {ceil($::env(MACRO_HALO) / $site_width) * $site_width}]
set channel [expr {ceil($::env(MACRO_CHANNEL) / $site_width) * $site_width}]
set face_gap [expr {2 * $halo + $channel}]

# memories by instance name
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set memories [string map {\\ {}} [$inst getName]] $inst
  }
}
set lanes [llength [dict keys $memories {u_solver.g_lane*}]]
puts "memories: [dict size $memories], lanes: $lanes"

proc memory {name} {
  global memories
  if {![dict exists $memories $name]} {
    error "memory $name is missing"
  }
  return [dict get $memories $name]
}

# place_macro moves a macro a little to put its pins on tracks, which can push
# it past the core edge; such a macro is stepped back inside by one track
proc put {name x y orientation} {
  global core_right core_top dbu
  set inst [memory $name]
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set over_right [expr {[$box xMax] / $dbu - $core_right}]
    set over_top [expr {[$box yMax] / $dbu - $core_top}]
    if {$over_right <= 0 && $over_top <= 0} {
      break
    }
    set x [expr {$x - max(0.0, $over_right) - ($over_right > 0 ? 0.048 : 0)}]
    set y [expr {$y - max(0.0, $over_top) - ($over_top > 0 ? 0.048 : 0)}]
  }
  if {[[$inst getBBox] xMax] / $dbu > $core_right || [[$inst getBBox] yMax] / $dbu > $core_top} {
    error "memory $name does not fit inside the core"
  }
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  return [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / $dbu} }]
}

proc width {name} {
  global dbu
  expr {[[[memory $name] getMaster] getWidth] / $dbu}
}

proc height {name} {
  global dbu
  expr {[[[memory $name] getMaster] getHeight] / $dbu}
}

# north and south rows, west to east: the payload macro with its pins toward
# the ingress, then pairs that face each other across a channel and stand
# back to back with their neighbours; neighbours abut exactly, because a
# sliver between their obstructions breaks the wide-metal spacing on M1 to M4
proc place_row {names y toward_west toward_east} {
  global core_left channel halo face_gap site_width
  set x [expr {$core_left + $channel + $halo}]
  set facing west
  foreach name $names {
    if {$facing eq "west"} {
      lassign [put $name $x $y $toward_west] left bottom right top
      set x $right
      set facing east
    } else {
      lassign [put $name $x $y $toward_east] left bottom right top
      set x [expr {ceil(($right + $face_gap) / $site_width) * $site_width}]
      set facing west
    }
  }
  return $x
}

set north_lanes [expr {($lanes + 1) / 2}]
set north {u_payload.u_bank0.u_ram u_interleaver.u_bank0_lo.u_ram u_interleaver.u_bank0_hi.u_ram}
set south {u_payload.u_bank1.u_ram u_interleaver.u_bank1_lo.u_ram u_interleaver.u_bank1_hi.u_ram}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane < $north_lanes} {
    lappend north "u_solver.g_lane\[$lane\].u_lane.u_table.u_ram"
  } else {
    lappend south "u_solver.g_lane\[$lane\].u_lane.u_table.u_ram"
  }
}
set memory_height [height u_payload.u_bank0.u_ram]
set north_end [place_row $north [expr {$core_top - $memory_height}] MX R180]
set south_end [place_row $south $core_bottom R0 MY]
set row_end [expr {max($north_end, $south_end)}]

# east zone: the tails in two columns of three, facing each other across the
# window's channel, the outer column against the east edge
set tail_width [width u_window.g_tail\[0\].u_tail.u_ram]
set tail_height [height u_window.g_tail\[0\].u_tail.u_ram]
set east_column [expr {$core_right - $tail_width}]
set west_column [expr {floor(($east_column - $face_gap - $tail_width) / $site_width) * $site_width}]
set column_bottom [expr {$core_bottom + round(($core_top - $core_bottom - 3 * $tail_height) / 2 / $row_height) * $row_height}]
if {$west_column - $halo - $channel - $halo < $row_end} {
  error [format "core too narrow: rows end at %.2f um, tails start at %.2f um" $row_end $west_column]
}

# stacked macros stand two M4 tracks apart, so that their obstructions and
# the wire to a pin at a lower edge keep the wide-metal spacing on M4
set stack_gap 0.096
set west_y $column_bottom
set east_y $column_bottom
for {set j 0} {$j < 3} {incr j} {
  set west_y [expr {[lindex [put "u_window.g_tail\[$j\].u_tail.u_ram" $west_column $west_y MY] 3] + $stack_gap}]
  set east_y [expr {[lindex [put "u_window.g_tail\[[expr {$j + 3}]\].u_tail.u_ram" $east_column $east_y R0] 3] + $stack_gap}]
}

# subcarrier pair stacked in the central band, at the east end of the lane
# field, between the solver and the IFFT
set band_bottom [expr {$core_bottom + $memory_height}]
set band_top [expr {$core_top - $memory_height}]
set subcarrier_width [width u_subcarrier.u_bank0.u_ram]
set subcarrier_height [height u_subcarrier.u_bank0.u_ram]
set x [expr {floor(($row_end - $face_gap - $subcarrier_width) / $site_width) * $site_width}]
set y [expr {$band_bottom + round((($band_top - $band_bottom) / 2 - $subcarrier_height) / $row_height) * $row_height}]
set y [expr {[lindex [put u_subcarrier.u_bank0.u_ram $x $y R0] 3] + $stack_gap}]
put u_subcarrier.u_bank1.u_ram $x $y R0

foreach name [dict keys $memories] {
  if {[[memory $name] getPlacementStatus] ne "LOCKED"} {
    error "memory $name has no place in the floorplan"
  }
}

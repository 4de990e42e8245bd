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

# a row of macros from x to the east; each entry is a name, the edge that
# its pins face and the channel of rows in front of a pin edge that faces
# another macro. Macros back to back abut exactly, because a sliver between
# their obstructions breaks the wide-metal spacing on M1 to M4. The row ends
# half a channel past the last pin edge that faces east
proc place_row {entries x y row} {
  global halo site_width
  set facing_west [dict create north MX south R0]
  set facing_east [dict create north R180 south MY]
  set previous ""
  foreach {name face channel} $entries {
    if {($face eq "west" && $previous ne "") || ($face eq "east" && $previous eq "east")} {
      set x [expr {ceil(($x + 2 * $halo + $channel) / $site_width) * $site_width}]
    }
    if {$face eq "west"} {
      lassign [put $name $x $y [dict get $facing_west $row]] left bottom right top
    } else {
      lassign [put $name $x $y [dict get $facing_east $row]] left bottom right top
    }
    set x $right
    set previous $face
  }
  if {$previous eq "east"} {
    return [expr {$x + $halo + $channel / 2}]
  }
  return [expr {$x + $halo}]
}

# a column of three macros, stacked two M4 tracks apart so that their
# obstructions and the wire to a pin at a lower edge keep the wide-metal
# spacing on M4, centred on the core's height
proc place_column {names x orientation} {
  global core_bottom core_top row_height
  set stack_gap 0.096
  set height [height [lindex $names 0]]
  set y [expr {$core_bottom + round(($core_top - $core_bottom - 3 * $height) / 2 / $row_height) * $row_height}]
  foreach name $names {
    set y [expr {[lindex [put $name $x $y $orientation] 3] + $stack_gap}]
  }
}

# lanes by their tables' order in each row, west to east, so that the lanes of
# a first-level pair of the reduction tree face each other across one channel,
# and lanes 4 and 5 stand at the east end of the field across the band
set lane_channel [expr {ceil($::env(LANE_CHANNEL) / $site_width) * $site_width}]
set north_lanes {0 1 2 3 4}
set south_lanes {8 9 6 7 5}
if {$lanes != 10} {
  error "the macro plan is drawn for 10 lanes, the netlist has $lanes"
}
proc table {lane} {
  return "u_solver.g_lane\[$lane\].u_lane.u_table.u_ram"
}
set memory_height [height u_payload.u_bank0.u_ram]
set memory_width [width u_payload.u_bank0.u_ram]

switch $::env(MACRO_PLAN) {
  columns {
    # payload and interleaver in two columns of three at the west edge, face to
    # face across the encoders' channel; the payload banks stand at the middle
    # of the columns, beside the west pins and the ingress
    set west_channel [expr {ceil($::env(WEST_CHANNEL) / $site_width) * $site_width}]
    place_column {u_interleaver.u_bank0_lo.u_ram u_payload.u_bank0.u_ram u_interleaver.u_bank0_hi.u_ram} \
      $core_left MY
    set inner [expr {ceil(($core_left + $memory_width + 2 * $halo + $west_channel) / $site_width) * $site_width}]
    place_column {u_interleaver.u_bank1_lo.u_ram u_payload.u_bank1.u_ram u_interleaver.u_bank1_hi.u_ram} \
      $inner R0
    set field_west [expr {$inner + $memory_width}]

    # the tables from the columns' back edge, in pairs across the lane channel
    set north {}
    set south {}
    foreach lane $north_lanes face {east west east west east} {
      lappend north [table $lane] $face $lane_channel
    }
    foreach lane $south_lanes face {east west east west east} {
      lappend south [table $lane] $face $lane_channel
    }
  }
  rows {
    # payload at the west edge facing the first interleaver bank across the
    # ingress channel; the second bank faces the first table
    set north [list u_payload.u_bank0.u_ram east $channel u_interleaver.u_bank0_lo.u_ram west $channel \
      u_interleaver.u_bank0_hi.u_ram east $channel]
    set south [list u_payload.u_bank1.u_ram east $channel u_interleaver.u_bank1_lo.u_ram west $channel \
      u_interleaver.u_bank1_hi.u_ram east $channel]
    foreach lane [linsert [lrange $north_lanes 0 3] 0 [lindex $north_lanes 4]] face {west east west east west} {
      lappend north [table $lane] $face $lane_channel
    }
    foreach lane [linsert [lrange $south_lanes 0 3] 0 [lindex $south_lanes 4]] face {west east west east west} {
      lappend south [table $lane] $face $lane_channel
    }
    set field_west $core_left
  }
  default {
    error "MACRO_PLAN is $::env(MACRO_PLAN), not columns or rows"
  }
}

set north_end [place_row $north $field_west [expr {$core_top - $memory_height}] north]
set south_end [place_row $south $field_west $core_bottom south]
set row_end [expr {max($north_end, $south_end)}]

# east zone: the tails in two columns of three, facing each other across the
# window's channel, the outer column against the east edge
set tail_width [width u_window.g_tail\[0\].u_tail.u_ram]
set tail_height [height u_window.g_tail\[0\].u_tail.u_ram]
set east_column [expr {$core_right - $tail_width}]
set west_column [expr {floor(($east_column - $face_gap - $tail_width) / $site_width) * $site_width}]
set column_bottom [expr {$core_bottom + round(($core_top - $core_bottom - 3 * $tail_height) / 2 / $row_height) * $row_height}]
if {$west_column - $halo - $channel < $row_end} {
  error [format "core too narrow: the lane field ends at %.2f um, the tails start at %.2f um" $row_end $west_column]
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
set x [expr {floor(($row_end - $halo - $subcarrier_width) / $site_width) * $site_width}]
set y [expr {$band_bottom + round((($band_top - $band_bottom) / 2 - $subcarrier_height) / $row_height) * $row_height}]
set y [expr {[lindex [put u_subcarrier.u_bank0.u_ram $x $y R0] 3] + $stack_gap}]
put u_subcarrier.u_bank1.u_ram $x $y R0

foreach name [dict keys $memories] {
  if {[[memory $name] getPlacementStatus] ne "LOCKED"} {
    error "memory $name has no place in the floorplan"
  }
}

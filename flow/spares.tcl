source flow/read_design.tcl

# spare cells for metal-only changes, after scan stitching and ahead of
# detailed placement: clusters on a regular grid over the core's rows, and a
# denser lattice around the units that SPARE_DENSE names. The grid is taken
# from the floorplan (core, macros and halos) and the placement (the units'
# flip-flops); the derivation is in the description "Spare cells", sections
# "Count" and "Grid".

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reach $::env(SPARE_REACH)
set halo $::env(MACRO_HALO)
set row_height 0.27
set site_width 0.054

# the core from its rows, and the macros grown by their halos and by half a
# cluster, so that no cluster reaches a halo or the core's edge
set core_x0 1e9; set core_y0 1e9; set core_x1 -1e9; set core_y1 -1e9
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set core_x0 [expr {min($core_x0, $x0 / $dbu)}]
  set core_y0 [expr {min($core_y0, $y0 / $dbu)}]
  set core_x1 [expr {max($core_x1, $x1 / $dbu)}]
  set core_y1 [expr {max($core_y1, $y1 / $dbu)}]
  dict set row_orient $y0 [$row getOrient]
}
set margin_x 1.8
set margin_y 0.6
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lappend blocked [list [expr {$x0 / $dbu - $halo - $margin_x}] [expr {$y0 / $dbu - $halo - $margin_y}] \
      [expr {$x1 / $dbu + $halo + $margin_x}] [expr {$y1 / $dbu + $halo + $margin_y}]]
  }
}

proc legal {x y} {
  global core_x0 core_y0 core_x1 core_y1 margin_x margin_y blocked
  if {$x < $core_x0 + $margin_x || $x > $core_x1 - $margin_x || $y < $core_y0 + $margin_y || $y > $core_y1 - $margin_y} {
    return 0
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# the nearest legal point, searched on rings 0.25 um apart
proc nearest_legal {x y} {
  if {[legal $x $y]} {
    return [list $x $y]
  }
  for {set ring 1} {$ring <= 160} {incr ring} {
    set radius [expr {0.25 * $ring}]
    set best ""
    for {set step 0} {$step < 72} {incr step} {
      set angle [expr {$step * 3.14159265358979 / 36}]
      set px [expr {$x + $radius * cos($angle)}]
      set py [expr {$y + $radius * sin($angle)}]
      if {[legal $px $py]} {
        return [list $px $py]
      }
    }
  }
  error [format "no legal place for a spare cluster near %.2f %.2f um" $x $y]
}

# base grid: a pitch no larger than reach times the square root of two, so
# that a point in the middle of a grid cell is within reach of its corners
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set columns [expr {int(ceil($core_width / ($reach * sqrt(2))))}]
set rows [expr {int(ceil($core_height / ($reach * sqrt(2))))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $rows}]
puts [format "spares: core %.3f x %.3f um, reach %.1f um, grid %d x %d at %.3f x %.3f um, reach at a grid cell's corner %.2f um" \
  $core_width $core_height $reach $columns $rows $pitch_x $pitch_y [expr {hypot($pitch_x / 2, $pitch_y / 2)}]]

set points {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    lappend points [list base [expr {$core_x0 + ($i + 0.5) * $pitch_x}] [expr {$core_y0 + ($j + 0.5) * $pitch_y}]]
  }
}

# dense lattice: half the pitch over the middle 90% of each named unit's
# flip-flops in x and y, grown by a quarter pitch, leaving out the base
# points; a dense point is kept only where SPARE_DENSE_FLOPS of the unit's
# flip-flops lie within a quarter pitch of it, so that a unit spread thin
# over the lane field, as the register block is, does not fill the field
# with clusters for a stray flip-flop
proc percentile {values fraction} {
  set values [lsort -real $values]
  return [lindex $values [expr {int(round($fraction * ([llength $values] - 1)))}]]
}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach unit $::env(SPARE_DENSE) {
  set xs {}
  set ys {}
  set near {}
  foreach inst $flops {
    if {[string match "$unit.*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      set x [expr {$x / $dbu}]
      set y [expr {$y / $dbu}]
      lappend xs $x
      lappend ys $y
      dict incr near [list [expr {round(($x - $core_x0) / ($pitch_x / 2))}] [expr {round(($y - $core_y0) / ($pitch_y / 2))}]]
    }
  }
  if {[llength $xs] == 0} {
    error "spares: unit $unit has no placed flip-flop"
  }
  set x0 [expr {[percentile $xs 0.05] - $pitch_x / 4}]
  set x1 [expr {[percentile $xs 0.95] + $pitch_x / 4}]
  set y0 [expr {[percentile $ys 0.05] - $pitch_y / 4}]
  set y1 [expr {[percentile $ys 0.95] + $pitch_y / 4}]
  set added 0
  for {set i 0} {$i <= 2 * $columns} {incr i} {
    for {set j 0} {$j <= 2 * $rows} {incr j} {
      if {$i % 2 == 1 && $j % 2 == 1} {
        continue
      }
      if {![dict exists $near [list $i $j]] || [dict get $near [list $i $j]] < $::env(SPARE_DENSE_FLOPS)} {
        continue
      }
      set x [expr {$core_x0 + $i * $pitch_x / 2}]
      set y [expr {$core_y0 + $j * $pitch_y / 2}]
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && [lsearch -exact $points [list dense $x $y]] < 0} {
        lappend points [list dense $x $y]
        incr added
      }
    }
  }
  puts [format "spares: %s %d flip-flops over %.1f-%.1f x %.1f-%.1f um, %d dense points" \
    $unit [llength $xs] $x0 $x1 $y0 $y1 $added]
}

# each cluster in three rows around its point: the flip-flops and the tie in
# the middle row, gates above and below
set cells $::env(SPARE_CELLS)
set names {dff0 dff1 nand2 nor2 and2 or2 xor2 aoi22 oai22 inv0 inv1 buf}
if {[llength $cells] != [llength $names]} {
  error "SPARE_CELLS names [llength $cells] cells, not [llength $names]"
}
set layout [list [list dff0 dff1 tie] [list nand2 nor2 and2 or2 xor2] [list aoi22 oai22 inv0 inv1 buf]]
set row_offsets {0 1 -1}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "spares: no master $name"
  }
  return $found
}

# points that fall in a macro or its halo move to the nearest legal place,
# which can leave a flip-flop beyond reach; each such flip-flop gets a
# cluster of its own, SPARE_REACH_MARGIN inside the reach to allow for
# legalization
set places {}
foreach point $points {
  lassign $point kind tx ty
  lappend places [list $kind $tx $ty {*}[nearest_legal $tx $ty]]
}
set limit [expr {$reach - $::env(SPARE_REACH_MARGIN)}]
set covered 0
foreach inst $flops {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] fx fy
  set fx [expr {$fx / $dbu}]
  set fy [expr {$fy / $dbu}]
  set nearest 1e9
  foreach place $places {
    set nearest [expr {min($nearest, hypot($fx - [lindex $place 3], $fy - [lindex $place 4]))}]
  }
  if {$nearest > $limit} {
    lappend places [list reach $fx $fy {*}[nearest_legal $fx $fy]]
    incr covered
  }
}
puts "spares: $covered clusters added where a flip-flop was beyond [format %.1f $limit] um of every cluster"

set plan [open $::env(OUT)_plan.txt w]
puts $plan "# cluster kind target_x target_y place_x place_y (um)"
set index 0
set area 0.0
foreach place $places {
  lassign $place kind tx ty x y
  set cluster [format "spare_c%02d" $index]
  puts $plan [format "%s %s %.3f %.3f %.3f %.3f" $cluster $kind $tx $ty $x $y]

  set tie [odb::dbInst_create $block [master $::env(SPARE_TIE)] ${cluster}_tie]
  set low [odb::dbNet_create $block ${cluster}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  set instances [dict create tie $tie]
  foreach name $names cell $cells {
    set inst [odb::dbInst_create $block [master $cell] ${cluster}_$name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    dict set instances $name $inst
  }

  # rows and sites: the row under the point, and its neighbours
  set base_row [expr {int(floor(($y - $core_y0) / $row_height))}]
  foreach row_cells $layout offset $row_offsets {
    set row_y [expr {round(($core_y0 + ($base_row + $offset) * $row_height) * $dbu)}]
    if {![dict exists $row_orient $row_y]} {
      error [format "spares: no row at %.3f um for %s" [expr {$row_y / $dbu}] $cluster]
    }
    set width 0.0
    foreach name $row_cells {
      set width [expr {$width + [[[dict get $instances $name] getMaster] getWidth] / $dbu}]
    }
    set cx [expr {$core_x0 + round(($x - $width / 2 - $core_x0) / $site_width) * $site_width}]
    foreach name $row_cells {
      set inst [dict get $instances $name]
      $inst setOrient [dict get $row_orient $row_y]
      $inst setLocation [expr {round($cx * $dbu)}] $row_y
      $inst setPlacementStatus PLACED
      set cx [expr {$cx + [[$inst getMaster] getWidth] / $dbu}]
      set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
  }

  # gates and the tie stay as placed from here on; the flip-flops stay free
  foreach name [dict keys $instances] {
    if {![string match dff* $name]} {
      [dict get $instances $name] setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  incr index
}
close $plan
global_connect

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "spares: %d clusters, %.1f um2, %.2f%% of the %.0f um2 of placed cells" \
  $index $area [expr {100 * $area / $cell_area}] $cell_area]

write_db $::env(OUT).odb
write_def $::env(OUT).def

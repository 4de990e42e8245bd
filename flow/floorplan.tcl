source flow/read_design.tcl

# core of the frozen outline in sites and rows, or else from the synthesized
# area, with room for scan, tree and repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.27
if {$::env(CORE_SITES) ne "" && $::env(CORE_ROWS) ne ""} {
  set core_width [expr {$::env(CORE_SITES) * $site_width}]
  set core_height [expr {$::env(CORE_ROWS) * $row_height}]
} else {
  set core_area [expr {($cell_area * $::env(CELL_AREA_GROWTH) + $macro_area) / $::env(CORE_UTILIZATION)}]
  set core_width [expr {ceil(sqrt($core_area * $::env(CORE_ASPECT)) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_width / $::env(CORE_ASPECT) / $row_height) * $row_height}]
}
puts [format "core %.3f x %.3f um: cells %.0f um2, macros %.0f um2" $core_width $core_height $cell_area $macro_area]

# the die, not only the core, is 1.4:1 for integration, so the west and east
# margins are widened to the nearest site that gives the ratio
set margin_y $::env(CORE_MARGIN)
set margin_x [expr {round(($::env(CORE_ASPECT) * ($core_height + 2 * $margin_y) - $core_width) / 2 / $site_width) * $site_width}]
if {$margin_x < $margin_y} {
  error [format "core %.3f um wide leaves no west and east margin for a %.2f:1 die" $core_width $::env(CORE_ASPECT)]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "die %.3f x %.3f um, aspect %.4f, margins %.3f um west and east, %.3f um south and north" \
  $die_width $die_height [expr {$die_width / $die_height}] $margin_x $margin_y]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

source flow/macros.tcl

# taps; row pieces shorter than a channel are dropped, and since tapcell
# measures a piece between its endcaps, its limit is set a little lower
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width [expr {$::env(MACRO_CHANNEL) - 1}]

write_db $::env(OUT).odb
write_def $::env(OUT).def

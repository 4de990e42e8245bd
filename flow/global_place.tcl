source flow/read_design.tcl

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# each lane's group in its region in front of its own table, for global
# placement alone: the regions would shut the spares, the clock tree, hold
# buffers and port registers out of the field, so they go before any of these
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc lane_region {name boxes members} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap edge $box { expr {round($edge * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} {
      error "lane region $name: no instance $member"
    }
    $group addInst $inst
  }
  puts "lane region $name: [llength $members] cells"
}
source $::env(LANE_REGIONS)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_db $::env(OUT).odb
write_def $::env(OUT).def

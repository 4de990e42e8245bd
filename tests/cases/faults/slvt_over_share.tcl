read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# logic cells, taps and fill left out, as the share counts them
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  lappend cells $inst
  if {[string match *_SL $master]} {
    incr slvt
  }
}

# LVT cells take their SLVT twin until the share reaches 30%
set target [expr {int(0.30 * [llength $cells]) + 1}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $target} {
    break
  }
  set master [[$inst getMaster] getName]
  if {![string match *_L $master]} {
    continue
  }
  set twin [$db findMaster [string range $master 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
    incr swapped
  }
}
puts "fault: $swapped cells to SLVT, $slvt of [llength $cells]"

write_db $::env(DATABASE)
write_def $::env(DEF)

read_db $::env(DATABASE)
set block [ord::get_db_block]

# the die grows east by a tenth of its width, so it is no longer 1.4:1 and
# the east pins stand inside it
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set grid [[$block getTech] getManufacturingGrid]
set east [expr {[$die xMax] + $width / 10 / $grid * $grid}]
puts "fault: die [expr {double($width) / [$block getDbUnitsPerMicron]}] um wide grows to\
  [expr {double($east - [$die xMin]) / [$block getDbUnitsPerMicron]}] um"
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $east [$die yMax]]

write_db $::env(DATABASE)
write_def $::env(DEF)

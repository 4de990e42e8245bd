read_db $::env(DATABASE)
set block [ord::get_db_block]

# one spare gate left without dont_touch, so that a repair could resize,
# buffer or remove it
set inst [$block findInst spare_c10_buf]
if {$inst eq "NULL"} {
  error "no spare_c10_buf in the layout"
}
$inst setDoNotTouch 0
puts "fault: spare_c10_buf no longer dont_touch"

write_db $::env(DATABASE)
write_def $::env(DEF)

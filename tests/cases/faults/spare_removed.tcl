read_db $::env(DATABASE)
set block [ord::get_db_block]

# one spare gate of the map taken out of the layout
set inst [$block findInst spare_c10_xor2]
if {$inst eq "NULL"} {
  error "no spare_c10_xor2 in the layout"
}
# a spare is dont_touch; an edit that ignores that is the fault planted here
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $iterm disconnect
  }
}
odb::dbInst_destroy $inst
puts "fault: spare_c10_xor2 removed"

write_db $::env(DATABASE)
write_def $::env(DEF)

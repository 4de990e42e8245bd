read_db $::env(DATABASE)
set block [ord::get_db_block]

# one input of a spare gate taken from its tie onto the data input net of
# the design's first scan flip-flop
set spare [$block findInst spare_c10_nand2]
if {$spare eq "NULL"} {
  error "no spare_c10_nand2 in the layout"
}
set signal ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set signal [[$inst findITerm D] getNet]
    break
  }
}
if {$signal eq "" || $signal eq "NULL"} {
  error "no signal net found"
}
# a spare and its tie net are dont_touch; an edit that ignores that is the
# fault planted here
set pin [$spare findITerm A]
$spare setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect $signal
puts "fault: spare_c10_nand2/A moved from its tie onto [$signal getName]"

write_db $::env(DATABASE)
write_def $::env(DEF)

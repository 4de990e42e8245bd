# dont_touch is kept in the database only, so the flags are taken from the
# base; its technology and cells were read from the same LEFs
read_db $::env(BASE_DB)
set instances {}
set nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend instances [$inst getName]
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend nets [$net getName]
  }
}
odb::dbChip_destroy [[ord::get_db] getChip]

read_def $::env(DEF)
set block [ord::get_db_block]
foreach name $instances {
  [$block findInst $name] setDoNotTouch true
}
set restored 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch true
    incr restored
  }
}
puts "metal final: dont_touch on [llength $instances] instances and $restored of [llength $nets] nets as in the base"

# the router's rules on the whole layout
drt::check_drc -output_file $::env(OUT)_drc.rpt
set report [open $::env(OUT)_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "metal final: $violations router violations"
if {$violations > 0} {
  error "metal final: the layout breaks the router's rules"
}

write_db $::env(OUT).odb
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(OUT).v

source flow/read_design.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# every rising-edge flip-flop becomes its scan twin, SDFH of the same drive
# and threshold; the synchronizers' stages (meta, stable) stay plain, so no
# chain passes through a synchronizer
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master -> drive threshold]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {\.(meta|stable)(\\?\[[0-9]+\\?\])?\$} $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flip-flops: $swapped, synchronizer stages kept plain: $kept"

write_db $::env(OUT).odb
write_def $::env(OUT).def

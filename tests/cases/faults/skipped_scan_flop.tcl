read_db $::env(DATABASE)
set block [ord::get_db_block]

# the scan flip-flop that drives a net, if one does
proc scan_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the first flip-flop that its two predecessors on the chain drive directly
# shifts from the earlier one, so the chain loses a stage
set cut ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm SI]
  set skipped [scan_driver [$input getNet]]
  if {$skipped eq ""} {
    continue
  }
  set earlier [scan_driver [[$skipped findITerm SI] getNet]]
  if {$earlier ne ""} {
    set cut $inst
    break
  }
}
if {$cut eq ""} {
  error "no chain has two flip-flops in a row"
}
puts "fault: [$cut getName] shifts from [$earlier getName], past [$skipped getName]"
$input disconnect
$input connect [[$earlier findITerm QN] getNet]

write_db $::env(DATABASE)
write_def $::env(DEF)

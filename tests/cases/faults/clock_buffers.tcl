# buffers of a clock tree, from its port down
proc clock_buffers {port} {
  set block [ord::get_db_block]
  set buffers {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}

# the loads of a buffer's output, and how many are buffers
proc buffer_loads {buffer} {
  set loads 0
  set buffers 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
  }
  return [list $loads $buffers]
}

# a buffer becomes another cell, and its two nets are routed again, since
# the new pins lie elsewhere and extraction refuses an open net
proc swap_buffer {buffer cell} {
  set nets [list [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]]
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  global_route -start_incremental
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route
}

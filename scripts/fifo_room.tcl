source scripts/read_timing.tcl

# the room that a metal-only change of the payload FIFO's stop and clear
# handshake has: the worst setup and hold slack on paths into and out of the
# handshake's registers on each clock, and the spare clusters within reach of
# those registers
set corner $::env(CORNER)
set reach $::env(SPARE_REACH)
set report [open $::env(OUT) w]
puts $report "payload FIFO stop and clear logic, corner $corner, func, parasitics $parasitics"

# the handshake's registers: the stop flags, the restart point and the
# synchronizers of the other side's state (on mac_clk also the core reset
# pin's), on the write (mac_clk) and read (core_clk) sides
set sides {
  mac_clk {u_ingress.u_fifo.wr_stopped* u_ingress.u_fifo.wr_restart* u_ingress.u_fifo.read_wait* u_core_reset_mac.* u_ingress.u_fifo.u_read_stopped_sync.*}
  core_clk {u_ingress.u_fifo.rd_stopped* u_ingress.u_fifo.u_write_reset_sync.* u_ingress.u_fifo.u_write_stopped_sync.*}
}
set failures 0
foreach {clock patterns} $sides {
  set cells [get_cells -quiet $patterns]
  if {[llength $cells] == 0} {
    puts $report "FAIL $clock: no register of the handshake found"
    incr failures
    continue
  }
  set clock_pins [get_pins -of_objects $cells -filter "direction == input && is_clock == 1"]
  set data_pins [get_pins -of_objects $cells -filter "direction == input && is_clock == 0"]
  foreach {kind delay} {setup max hold min} {
    set worst ""
    set worst_path ""
    foreach {part arguments} [list from [list -from $clock_pins] to [list -to $data_pins]] {
      foreach path [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
          -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        if {$slack eq "" || ![string is double -strict $slack]} {
          continue
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_path [format "%s -> %s" [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    if {$worst eq ""} {
      puts $report "FAIL $clock $kind: no timed path"
      incr failures
    } else {
      puts $report [format "%-9s %-5s %8.1f ps  %s" $clock $kind $worst $worst_path]
    }
  }
}

# spare clusters within reach of each side's registers, by the distance
# between centres
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend spares $cluster $inst
  }
}
foreach {clock patterns} $sides {
  set registers {}
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
      }
    }
  }
  set near {}
  set kinds {}
  foreach cluster [lsort [dict keys $spares]] {
    set nearest 1e9
    foreach spare [dict get $spares $cluster] {
      lassign [centre $spare] sx sy
      foreach register $registers {
        lassign [centre $register] rx ry
        set nearest [expr {min($nearest, hypot($sx - $rx, $sy - $ry))}]
      }
    }
    if {$nearest <= $reach} {
      lappend near [format "%s (%.1f um)" $cluster $nearest]
      foreach spare [dict get $spares $cluster] {
        dict incr kinds [[$spare getMaster] getName]
      }
    }
  }
  puts $report [format "%-9s %d registers of the handshake, spare clusters within %.0f um: %s" \
    $clock [llength $registers] $reach [expr {[llength $near] ? [join $near ", "] : "none"}]]
  foreach kind [lsort [dict keys $kinds]] {
    puts $report [format "          %-24s %3d" $kind [dict get $kinds $kind]]
  }
  if {[llength $near] == 0} {
    puts $report "FAIL $clock: no spare cluster within $reach um of the handshake"
    incr failures
  }
}
puts $report "fifo room $corner: [expr {$failures ? "FAIL, $failures failures" : "PASS"}]"
close $report

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(DATABASE)

# the tree is built, so the SDC is read as sign-off reads it
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted parasitics of the routed layout; a placed one gets estimates
set unannotated {}
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  foreach line [split $text "\n"] {
    set name [string map {\\ {}} [string trim $line]]
    if {[string match */* $name]} {
      dict set unannotated $name 1
    }
  }
} else {
  if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

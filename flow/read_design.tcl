# two corners once the clock tree is built, one before
if {[info exists ::env(FAST_LIBERTY)]} {
  define_corners slow fast
  foreach liberty $::env(LIBERTY) {
    read_liberty -corner slow $liberty
  }
  foreach liberty $::env(FAST_LIBERTY) {
    read_liberty -corner fast $liberty
  }
} else {
  foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
  }
}

if {[file exists $::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  foreach lef $::env(LEF) {
    read_lef $lef
  }
  read_verilog $::env(FLOW_DIR)/1_synth.v
  link_design $::env(DESIGN_TOP)
}

# the constraints count port delays from the tree's mean arrival once it is built
proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)

  # scan_en stays free in the layout, so that it gets a buffer tree and
  # the shift paths get hold repair
  unset_case_analysis [get_ports scan_en]
}

set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# steps whose options differ between layout tools, in plain OpenROAD; the
# tool's own versions replace them from LAYOUT_HOOKS
proc build_clock_tree {root buffers max_skew} {
  clock_tree_synthesis -root_buf $root -buf_list $buffers
}

proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(OUT).spef
  read_spef $::env(OUT).spef
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

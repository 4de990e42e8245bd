foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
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

read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# scan_en stays free in the layout, so that it gets a buffer tree
unset_case_analysis [get_ports scan_en]

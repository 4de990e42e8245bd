set run $::env(SYNTH_DIR)

# libraries: the first sets the units, so the standard cells go ahead of the memories
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(THREADS)

# design
read_rtl -top $::env(DESIGN_TOP) $::env(SYNTH_RTL)

# registers as written, for the layout's scan swap and for equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# reference for the equivalence check, from the sources as this run read them
write_reference -findings $run/reference_findings.txt $run/reference.v

synthesize -stages $run/stages
report_results > $run/synth_results.txt
report_estimate > $run/synth_estimate.txt
report_cell_usage > $run/synth_cells.txt
report_checks -path_count 20 > $run/synth_paths.txt
write_netlist $run/synth.v

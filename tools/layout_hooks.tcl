# the router's own options behind the procs that the flow calls; without this
# file the flow uses its plain OpenROAD versions (flow/read_design.tcl)

# tree with a skew bound, since the builder otherwise spends skew on timing
proc build_clock_tree {root buffers max_skew} {
  clock_tree_synthesis -root_buf $root -buf_list $buffers -max_skew $max_skew
}

# hold buffers at the ends that miss the margin only; by default the repair
# also pads ends that meet it
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# the extraction reaches the timer only when asked for
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Each build edits the final layout in the copy and writes its database and
# DEF again. The copy lacks the flows' earlier
# databases, so make -o keeps the stages that would be remade from them (the final
# stamp, the stitched database and the synthesis), and the check reads the layout as built.

# scan shift: one flip-flop left out of its chain
[[fault]]
name = "skipped_scan_flop"
build = "make -f tests/cases/faults/faults.mk skipped_scan_flop"
command = "make -o build/flow/main/final.stamp -o build/flow/main/9_relink.odb -o build/flow/main/1_synth.v scan-shift"
says = "FAIL chain"
needs = ["build/flow/main/final.odb", "build/flow/main/final.def", "build/flow/main/9_relink.odb", "build/flow/main/1_synth.v"]

# unknown outputs: the egress valid register without reset
[[fault]]
patch = "tests/cases/faults/egress_valid_unreset.patch"
command = "make -o build/flow/main/final.stamp -o build/flow/main/7_stitch.odb -o build/flow/main/1_synth.v unknown-outputs"
says = "FAIL rtl: m_axis_tvalid"
needs = ["build/flow/main/final.odb", "build/flow/main/final.def", "build/flow/main/7_stitch.odb", "build/flow/main/1_synth.v"]

# final layout: SLVT over its share
[[fault]]
name = "slvt_over_share"
build = "make -f tests/cases/faults/faults.mk slvt_over_share"
command = "make -o build/flow/main/final.stamp -o build/flow/main/7_stitch.odb -o build/flow/main/1_synth.v final-layout"
says = "SLVT share over"
needs = ["build/flow/main/final.odb", "build/flow/main/final.def", "build/flow/main/7_stitch.odb", "build/flow/main/1_synth.v"]

# final layout: a die 10% wider than 1.4:1
[[fault]]
name = "die_off_aspect"
build = "make -f tests/cases/faults/faults.mk die_off_aspect"
command = "make -o build/flow/main/final.stamp -o build/flow/main/7_stitch.odb -o build/flow/main/1_synth.v final-layout"
says = "FAIL die aspect"
needs = ["build/flow/main/final.odb", "build/flow/main/final.def", "build/flow/main/7_stitch.odb", "build/flow/main/1_synth.v"]

# final layout: a macro pushed 1 um into its halo
[[fault]]
name = "macro_in_halo"
build = "make -f tests/cases/faults/faults.mk macro_in_halo"
command = "make -o build/flow/main/final.stamp -o build/flow/main/7_stitch.odb -o build/flow/main/1_synth.v final-layout"
says = "toward no rows"
needs = ["build/flow/main/final.odb", "build/flow/main/final.def", "build/flow/main/7_stitch.odb", "build/flow/main/1_synth.v"]

# lanes: lane 3's named cells moved out of their region
[[fault]]
name = "lane_outside_region"
build = "make -f tests/cases/faults/faults.mk lane_outside_region"
command = "make -o build/flow/main/final.stamp -o build/flow/main/7_stitch.odb -o build/flow/main/1_synth.v lane-check"
says = "FAIL u_solver.g_lane[3]"
needs = ["build/flow/main/final.odb", "build/flow/main/final.def", "build/flow/main/7_stitch.odb", "build/flow/main/1_synth.v"]

# final layout: a core clock branch delayed by a delay cell
[[fault]]
name = "delayed_clock_branch"
build = "make -f tests/cases/faults/faults.mk delayed_clock_branch"
command = "make -o build/flow/main/final.stamp -o build/flow/main/7_stitch.odb -o build/flow/main/1_synth.v final-layout"
says = "core_clk: skew"
needs = ["build/flow/main/final.odb", "build/flow/main/final.def", "build/flow/main/7_stitch.odb", "build/flow/main/1_synth.v"]

# clock-path slew: a core clock leaf driven by the weakest buffer
[[fault]]
name = "weak_clock_driver"
build = "make -f tests/cases/faults/faults.mk weak_clock_driver"
command = "make -o build/flow/main/final.stamp -o build/flow/main/7_stitch.odb -o build/flow/main/1_synth.v clock-slew"
says = "core_clk: slew"
needs = ["build/flow/main/final.odb", "build/flow/main/final.def", "build/flow/main/7_stitch.odb", "build/flow/main/1_synth.v"]

# spare cells: a spare gate of the map removed from the final layout
[[fault]]
name = "spare_removed"
build = "make -f tests/cases/faults/faults.mk spare_removed"
command = "make -o build/flow/main/final.stamp -o build/flow/main/7_stitch.odb -o build/flow/main/1_synth.v spare-check"
says = "FAIL spare spare_c10_xor2 of the map is not in the layout"
needs = ["build/flow/main/final.odb", "build/flow/main/final.def", "build/flow/main/7_stitch.odb", "build/flow/main/8_detail_spares.txt"]

# spare cells: a spare input moved from its tie onto a signal net
[[fault]]
name = "spare_input_on_signal"
build = "make -f tests/cases/faults/faults.mk spare_input_on_signal"
command = "make -o build/flow/main/final.stamp -o build/flow/main/7_stitch.odb -o build/flow/main/1_synth.v spare-check"
says = "FAIL spare input spare_c10_nand2/A on"
needs = ["build/flow/main/final.odb", "build/flow/main/final.def", "build/flow/main/7_stitch.odb", "build/flow/main/8_detail_spares.txt"]

# spare cells: a spare gate left without dont_touch in the final database
[[fault]]
name = "spare_unprotected"
build = "make -f tests/cases/faults/faults.mk spare_unprotected"
command = "make -o build/flow/main/final.stamp -o build/flow/main/7_stitch.odb -o build/flow/main/1_synth.v spare-check"
says = "FAIL spare spare_c10_buf is not dont_touch"
needs = ["build/flow/main/final.odb", "build/flow/main/final.def", "build/flow/main/7_stitch.odb", "build/flow/main/8_detail_spares.txt"]

# macro clocks: a memory clocked from a new buffer on the tree, past its gate,
# as the release 1.2 tree step connected it
[[fault]]
name = "macro_clock_ungated"
build = "make -f tests/cases/faults/faults.mk macro_clock_ungated"
command = "make -o build/flow/main/final.stamp -o build/flow/main/9_relink.odb -o build/flow/main/1_synth.v macro-clocks"
says = "not by its gate u_payload.u_bank0.u_clock_gate.u_icg/GCLK"
needs = ["build/flow/main/final.odb", "build/flow/main/final.def"]

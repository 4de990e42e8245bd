flow_default_goal := $(.DEFAULT_GOAL)

DESIGN_JSON ?= design.json
ifndef DESIGN_TOP
DESIGN_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
endif
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
endif

FLOW_RUN ?= main
FLOW_DIR := build/flow/$(FLOW_RUN)
MEMORY_DIR := build/memories

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM

# slow corner, LVT first and SLVT allowed
SLOW_LIBERTY := $(foreach vt,LVT SLVT, \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# fast corner for hold, from the clock tree on; the memories have one view for both
FAST_LIBERTY := $(subst _SS_,_FF_,$(SLOW_LIBERTY))

FUNC_SDC := constraints/func.sdc

export DESIGN_TOP FLOW_DIR MEMORY_DIR PLATFORM_DIR THREADS FUNC_SDC

# synthesis
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*

# floorplan: the core of release 1.3 holds the cells of its first routed
# pass (13,495 um2, spares and taps in) and the macros (7,900 um2) at 66%
# at 1.4:1; with CORE_SITES and CORE_ROWS empty it is derived again from
# the synthesized area. CORE_MARGIN is the south and north margin, and the
# west and east ones follow from a 1.4:1 die
CORE_SITES ?= 3945
CORE_ROWS ?= 564
CORE_UTILIZATION ?= 0.66
CORE_ASPECT ?= 1.4
CELL_AREA_GROWTH ?= 1.25
CORE_MARGIN ?= 2.16
MACRO_HALO ?= 2
MACRO_CHANNEL ?= 14
TAP_DISTANCE ?= 25

# macro plan: the tables in the north and south rows, face to face across
# the lane channel; the payload and interleaver macros in two columns at the
# west edge (columns) or at the west end of the rows (rows)
MACRO_PLAN ?= columns
LANE_CHANNEL ?= 24
WEST_CHANNEL ?= 18
export CORE_SITES CORE_ROWS CORE_UTILIZATION CORE_ASPECT CELL_AREA_GROWTH CORE_MARGIN MACRO_HALO MACRO_CHANNEL TAP_DISTANCE \
  MACRO_PLAN LANE_CHANNEL WEST_CHANNEL

# pins, each where release 1.4 placed it (scripts/pin_places.py wrote the
# file from release 1.4's final DEF)
PIN_PLACES ?= flow/pin_places.txt
export PIN_PLACES

# placement and repair; each lane's region reaches LANE_DEPTH into the band,
# and LANE_STRIP of rows under the north edge stays free of them
PLACE_DENSITY ?= 0.72
LANE_DEPTH ?= 22
LANE_STRIP ?= 4
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG*
SIGNAL_LAYERS ?= M2-M7
CLOCK_LAYERS ?= M4-M7
export PLACE_DENSITY DONT_USE SIGNAL_LAYERS CLOCK_LAYERS

# clock tree
CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_L
CTS_BUFFERS ?= BUFx12f_ASAP7_75t_L
CTS_TAP_BUFFER ?= BUFx24_ASAP7_75t_L

# the tree builder's skew bound is below the specification's 30 ps
# (CLOCK_SKEW_LIMIT, held by the skew check), because the memory clock
# buffers hung on the trunk nets after the tree is built add up to about
# 13 ps of skew on the placement estimate
CTS_MAX_SKEW ?= 20
CLOCK_SKEW_LIMIT ?= 30
CLOCK_WIRE_LAYER ?= M5
SETUP_SLACK_MARGIN ?= 15
HOLD_SLACK_MARGIN ?= 6
MEMORY_HOLD_TARGET ?= 15

# planned arrival of the memory clocks, early against the registers that
# launch into the memories: 50 ps memory hold + 8 ps uncertainty + 5 ps
# margin + about 7 ps of OCV on the unshared clock paths, less the shortest
# launch path (clock to output, inverter and wire), 47 ps at FF and 88 ps
# at SS on sign-off's parasitics of run main; at SS a memory clock may be
# 15 ps late
MACRO_EARLY_FF ?= 23
MACRO_EARLY_SS ?= -15
# each memory gate's own clock buffer, whose input loads a trunk net of the
# tree: BUFx12 has half the input of BUFx12f and drives the gate's wire as
# well, where BUFx8's longer delay pushed the gates' taps up to the root
MEMORY_CLOCK_BUFFER ?= BUFx12_ASAP7_75t_L
# the longest wire from a memory clock buffer to its gate, in um, beyond
# which a second buffer stands halfway: BUFx12 drove 133 um to a gate at
# 71.8 ps of slew at SS on sign-off's parasitics of release 1.5's first pass
MEMORY_CLOCK_REACH ?= 60

# the axil_clk root is delayed by tree buffers until it is within
# AXIL_GAP_LIMIT ps of the core_clk tree's mean latency; a tree that needs
# more than AXIL_DELAY_BUFFERS stops the flow
AXIL_GAP_LIMIT ?= 15
AXIL_DELAY_BUFFERS ?= 16
export CTS_ROOT_BUFFER CTS_BUFFERS CTS_TAP_BUFFER CTS_MAX_SKEW SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MEMORY_HOLD_TARGET MACRO_EARLY_FF MACRO_EARLY_SS \
  MEMORY_CLOCK_BUFFER MEMORY_CLOCK_REACH AXIL_GAP_LIMIT AXIL_DELAY_BUFFERS

# spare cells: the specification's reach from a flip-flop to a cluster in um, the
# units around which the grid is denser and the flip-flops of such a unit
# that a dense point must serve, and a cluster's cells and tie
SPARE_REACH ?= 20
SPARE_DENSE ?= u_ingress u_regs u_frame_ctrl
SPARE_DENSE_FLOPS ?= 4
SPARE_REACH_MARGIN ?= 2
SPARE_CELLS ?= SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L \
  OR2x2_ASAP7_75t_L XOR2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L \
  BUFx2_ASAP7_75t_L
SPARE_TIE ?= TIELOx1_ASAP7_75t_L
export SPARE_REACH SPARE_DENSE SPARE_DENSE_FLOPS SPARE_REACH_MARGIN SPARE_CELLS SPARE_TIE

# routing
ROUTE_SEED ?= 1
FILL_CELLS ?= FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export ROUTE_SEED FILL_CELLS

# pictures, in um a pixel; the final one is kept small for the README
PICTURE_RESOLUTION ?= 0.25
FINAL_PICTURE_RESOLUTION ?= 0.4

FORCE:

# content stamps: a stage is redone only when its inputs or settings change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# both corners, and the clock wires on their own layer, from the clock tree on
CORNERS = FAST_LIBERTY="$(FAST_LIBERTY) $$(ls $(MEMORY_DIR)/*.lib)" CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER)
TREE = $(CORNERS) CLOCK_TREE_BUILT=1

# $(call layout,SCRIPT,INPUT,OUTPUT[,SETTINGS]): one router session on a saved stage
define layout
	@echo "layout: $(3)"
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@IN_DB=$(FLOW_DIR)/$(2).odb OUT=$(FLOW_DIR)/$(3) $(4) \
	  LIBERTY="$(SLOW_LIBERTY) $$(ls $(MEMORY_DIR)/*.lib)" LEF="$(TECH_LEF) $(CELL_LEF) $$(ls $(MEMORY_DIR)/*.lef)" \
	  $(LAYOUT) -log $(FLOW_DIR)/logs/$(subst /,_,$(3)).log flow/$(1).tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/logs/$(subst /,_,$(3)).log; exit 1; }
endef

# memory release
$(MEMORY_DIR)/release.txt: flow/release_memories.sh
	@echo "memories: $(MEMORY_DIR)"
	@PLATFORM_DIR=$(PLATFORM_DIR) sh flow/release_memories.sh $(MEMORY_DIR)

# synthesis, after every memory instance is found in the release
$(FLOW_DIR)/1_synth.stamp: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(MEMORY_DIR)/release.txt \
    flow/check_memories.py flow/count_cells.py FORCE
	$(call stamp,$(DESIGN_TOP) $(SYNTH_DONT_USE) $(SLOW_LIBERTY))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	@echo "synthesis: $@"
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@python3 flow/check_memories.py $(MEMORY_DIR) $(RTL_FILES)
	@SYNTH_DIR=$(FLOW_DIR) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_LIBERTY="$(SLOW_LIBERTY) $$(ls $(MEMORY_DIR)/*.lib)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $$(ls $(MEMORY_DIR)/*.lef)" \
	  $(SYNTHESIZE) > $(FLOW_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1; }
	@mv $(FLOW_DIR)/synth.v $@
	@python3 flow/count_cells.py $@ > $(FLOW_DIR)/reports/synth_units.txt
	@tail -1 $(FLOW_DIR)/reports/synth_units.txt

# floorplan: outline, rows, macros and taps
$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/1_synth.v $(FUNC_SDC) $(MEMORY_DIR)/release.txt \
    flow/read_design.tcl $(LAYOUT_HOOKS) flow/floorplan.tcl flow/macros.tcl FORCE
	$(call stamp,$(CORE_SITES) $(CORE_ROWS) $(CORE_UTILIZATION) $(CORE_ASPECT) $(CELL_AREA_GROWTH) $(CORE_MARGIN) $(MACRO_HALO) $(MACRO_CHANNEL) $(TAP_DISTANCE) \
	  $(MACRO_PLAN) $(LANE_CHANNEL) $(WEST_CHANNEL))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	$(call layout,floorplan,none,2_floorplan)

# power grid
$(FLOW_DIR)/3_grid.stamp: $(FLOW_DIR)/2_floorplan.odb flow/read_design.tcl $(LAYOUT_HOOKS) flow/grid.tcl FORCE
	$(call stamp)

$(FLOW_DIR)/3_grid.odb: $(FLOW_DIR)/3_grid.stamp
	$(call layout,grid,2_floorplan,3_grid)

# pins by edge
$(FLOW_DIR)/4_pins.stamp: $(FLOW_DIR)/3_grid.odb flow/read_design.tcl $(LAYOUT_HOOKS) flow/pins.tcl $(PIN_PLACES) FORCE
	$(call stamp)

$(FLOW_DIR)/4_pins.odb: $(FLOW_DIR)/4_pins.stamp
	$(call layout,pins,3_grid,4_pins)

# scan flip-flops
$(FLOW_DIR)/5_scan.stamp: $(FLOW_DIR)/4_pins.odb flow/read_design.tcl $(LAYOUT_HOOKS) flow/scan_swap.tcl FORCE
	$(call stamp)

$(FLOW_DIR)/5_scan.odb: $(FLOW_DIR)/5_scan.stamp
	$(call layout,scan_swap,4_pins,5_scan)

# lane regions for global placement: each lane's group, by the placement
# table's rule, and its region in front of its own table
$(FLOW_DIR)/5_lanes.stamp: $(FLOW_DIR)/5_scan.odb scripts/lane_field.py scripts/floorplan_tables.py scripts/check_floorplan.py FORCE
	$(call stamp,$(MACRO_HALO) $(LANE_CHANNEL) $(LANE_DEPTH) $(LANE_STRIP))

$(FLOW_DIR)/5_lanes.tcl: $(FLOW_DIR)/5_lanes.stamp
	@python3 scripts/lane_field.py --def $(FLOW_DIR)/5_scan.def --lef $(TECH_LEF) $(CELL_LEF) $(MEMORY_DIR)/*.lef \
	  --halo $(MACRO_HALO) --channel $(LANE_CHANNEL) --depth $(LANE_DEPTH) --strip $(LANE_STRIP) --tcl $@

# global placement
$(FLOW_DIR)/6_place.stamp: $(FLOW_DIR)/5_scan.odb $(FLOW_DIR)/5_lanes.tcl flow/read_design.tcl $(LAYOUT_HOOKS) \
    flow/global_place.tcl FORCE
	$(call stamp,$(PLACE_DENSITY) $(DONT_USE) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/6_place.stamp
	$(call layout,global_place,5_scan,6_place,LANE_REGIONS=$(FLOW_DIR)/5_lanes.tcl)

# scan chains by place
$(FLOW_DIR)/7_stitch.stamp: $(FLOW_DIR)/6_place.odb flow/read_design.tcl $(LAYOUT_HOOKS) flow/scan_stitch.tcl FORCE
	$(call stamp)

$(FLOW_DIR)/7_stitch.odb: $(FLOW_DIR)/7_stitch.stamp
	$(call layout,scan_stitch,6_place,7_stitch)

$(FLOW_DIR)/7_stitch_chains.txt: $(FLOW_DIR)/7_stitch.odb ;

# spare cells, after the chains and ahead of legalization
$(FLOW_DIR)/7_spares.stamp: $(FLOW_DIR)/7_stitch.odb flow/read_design.tcl $(LAYOUT_HOOKS) flow/spares.tcl FORCE
	$(call stamp,$(SPARE_REACH) $(SPARE_DENSE) $(SPARE_DENSE_FLOPS) $(SPARE_REACH_MARGIN) $(SPARE_CELLS) $(SPARE_TIE) $(MACRO_HALO))

$(FLOW_DIR)/7_spares.odb: $(FLOW_DIR)/7_spares.stamp
	$(call layout,spares,7_stitch,7_spares)
	@grep '^spares:' $(FLOW_DIR)/logs/7_spares.log

# electrical repair and detailed placement; the spares' map
$(FLOW_DIR)/8_detail.stamp: $(FLOW_DIR)/7_spares.odb flow/read_design.tcl $(LAYOUT_HOOKS) flow/detail_place.tcl FORCE
	$(call stamp,$(DONT_USE) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(MACRO_HALO))

$(FLOW_DIR)/8_detail.odb: $(FLOW_DIR)/8_detail.stamp
	$(call layout,detail_place,7_spares,8_detail)

# placed timing, congestion and pictures
$(FLOW_DIR)/reports/placed_timing.txt: $(FLOW_DIR)/8_detail.odb flow/read_design.tcl $(LAYOUT_HOOKS) flow/report_timing.tcl
	$(call layout,report_timing,8_detail,reports/placed)
	@cat $@

$(FLOW_DIR)/reports/congestion.txt: $(FLOW_DIR)/8_detail.odb flow/read_design.tcl $(LAYOUT_HOOKS) flow/congestion.tcl
	$(call layout,congestion,8_detail,reports/congestion)
	@{ sed -n '/Final congestion report/,/^Total/p' $(FLOW_DIR)/logs/reports_congestion.log; \
	  grep -E 'GRT-0018' $(FLOW_DIR)/logs/reports_congestion.log; } > $@
	@grep '^Total' $@

# OpenROAD draws the pictures from the DEF, as it can't read the router's database
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/8_detail.odb flow/picture.tcl
	@echo "pictures: $@"
	@DEF=$(FLOW_DIR)/8_detail.def OUT=$(FLOW_DIR)/placed PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) LEF="$(TECH_LEF) $(CELL_LEF) $$(ls $(MEMORY_DIR)/*.lef)" \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) -log $(FLOW_DIR)/logs/picture.log flow/picture.tcl > /dev/null

# floorplan and scan targets on the placed design
$(FLOW_DIR)/reports/floorplan_check.txt: $(FLOW_DIR)/8_detail.odb scripts/check_floorplan.py flow/flow.mk
	@python3 scripts/check_floorplan.py --def $(FLOW_DIR)/8_detail.def \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MEMORY_DIR)/*.lef > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# clock tree, then setup repair at both corners
$(FLOW_DIR)/9_cts.stamp: $(FLOW_DIR)/8_detail.odb $(FUNC_SDC) flow/read_design.tcl $(LAYOUT_HOOKS) flow/clock_tree.tcl FORCE
	$(call stamp,$(DONT_USE) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_TAP_BUFFER) $(CTS_MAX_SKEW) $(CLOCK_WIRE_LAYER) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(MEMORY_HOLD_TARGET) $(MEMORY_CLOCK_BUFFER) $(MEMORY_CLOCK_REACH) $(AXIL_GAP_LIMIT) $(AXIL_DELAY_BUFFERS) $(FAST_LIBERTY))

$(FLOW_DIR)/9_cts.odb: $(FLOW_DIR)/9_cts.stamp
	$(call layout,clock_tree,8_detail,9_cts,$(CORNERS))

# scan chains relinked by clock leaf, each keeping its flip-flops
$(FLOW_DIR)/9_relink.stamp: $(FLOW_DIR)/9_cts.odb $(FLOW_DIR)/7_stitch_chains.txt flow/read_design.tcl $(LAYOUT_HOOKS) \
    flow/scan_relink.tcl FORCE
	$(call stamp)

$(FLOW_DIR)/9_relink.odb: $(FLOW_DIR)/9_relink.stamp
	$(call layout,scan_relink,9_cts,9_relink,$(TREE) CHAINS=$(FLOW_DIR)/7_stitch_chains.txt)

$(FLOW_DIR)/9_relink_chains.txt: $(FLOW_DIR)/9_relink.odb ;

# global route, and setup and hold repair on its wires
$(FLOW_DIR)/10_global_route.stamp: $(FLOW_DIR)/9_relink.odb flow/read_design.tcl $(LAYOUT_HOOKS) flow/global_route.tcl FORCE
	$(call stamp,$(DONT_USE) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN))

$(FLOW_DIR)/10_global_route.odb: $(FLOW_DIR)/10_global_route.stamp
	$(call layout,global_route,9_relink,10_global_route,$(TREE))

# detailed route
$(FLOW_DIR)/11_route.stamp: $(FLOW_DIR)/10_global_route.odb flow/read_design.tcl $(LAYOUT_HOOKS) flow/detail_route.tcl FORCE
	$(call stamp,$(ROUTE_SEED))

$(FLOW_DIR)/11_route.odb: $(FLOW_DIR)/11_route.stamp
	$(call layout,detail_route,10_global_route,11_route,$(TREE))

# hold on extracted wires, at the ends that miss, and their nets routed again
$(FLOW_DIR)/12_hold.stamp: $(FLOW_DIR)/11_route.odb flow/read_design.tcl $(LAYOUT_HOOKS) flow/route_hold.tcl FORCE
	$(call stamp,$(DONT_USE) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(HOLD_SLACK_MARGIN) $(ROUTE_SEED))

$(FLOW_DIR)/12_hold.odb: $(FLOW_DIR)/12_hold.stamp
	$(call layout,route_hold,11_route,12_hold,$(TREE))

# fill, and the filled database, DEF and netlist, written before any extraction
$(FLOW_DIR)/13_fill.stamp: $(FLOW_DIR)/12_hold.odb flow/read_design.tcl $(LAYOUT_HOOKS) flow/finish.tcl FORCE
	$(call stamp,$(FILL_CELLS))

$(FLOW_DIR)/13_fill.odb: $(FLOW_DIR)/13_fill.stamp
	$(call layout,finish,12_hold,13_fill,$(TREE))

# sign-off's own extraction of the filled layout, at the slow and fast
# corners, copied at once, since a later run empties its folder
SIGNOFF_EXTRACTION := build/signoff/extraction_$(FLOW_RUN)

$(FLOW_DIR)/13_fill_SS.spef $(FLOW_DIR)/13_fill_FF.spef &: $(FLOW_DIR)/13_fill.odb
	@echo "extraction: $(SIGNOFF_EXTRACTION)"
	@signoff run signoff/fltx.toml -D run=$(FLOW_RUN) -D stage=13_fill -j $(THREADS) --only parasitics \
	  --out $(SIGNOFF_EXTRACTION) > $(FLOW_DIR)/logs/13_extraction.log 2>&1 || true
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["parasitics"]["status"] != "pass")' \
	  $(SIGNOFF_EXTRACTION)/report.json || { tail -5 $(FLOW_DIR)/logs/13_extraction.log; echo "FAIL extraction: see $(SIGNOFF_EXTRACTION)"; exit 1; }
	@for corner in SS FF; do cp $(SIGNOFF_EXTRACTION)/parasitics/$$corner.spef $(FLOW_DIR)/13_fill_$$corner.spef; done

# the last hold repair, on sign-off's parasitics, as an ECO on the routed
# and filled database; it leaves a layout that meets its margins as it stands.
# The margin stands 2 ps over the +5 ps hold target, because the ECO's own
# rerouting moved an end it left at +6.0 ps to +4.98 ps in sign-off on the
# release 1.6 layout
ECO_HOLD_MARGIN ?= 7

# the ECO sizes up register clock gates behind which core_clk arrives more
# than this after the earliest register, 3 ps inside the specification's
# 30 ps for what the ECO's own rerouting moves
CLOCK_SKEW_AIM ?= 27

$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/13_fill.odb $(FLOW_DIR)/13_fill_SS.spef $(FLOW_DIR)/13_fill_FF.spef \
    flow/read_design.tcl $(LAYOUT_HOOKS) flow/eco.tcl FORCE
	$(call stamp,$(DONT_USE) $(SETUP_SLACK_MARGIN) $(ECO_HOLD_MARGIN) $(CLOCK_SKEW_AIM) $(ROUTE_SEED) $(FILL_CELLS))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.stamp
	$(call layout,eco,13_fill,final,$(TREE) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) CLOCK_SKEW_AIM=$(CLOCK_SKEW_AIM) \
	  ECO_SPEF_SLOW=$(FLOW_DIR)/13_fill_SS.spef ECO_SPEF_FAST=$(FLOW_DIR)/13_fill_FF.spef)
	@grep '^eco' $(FLOW_DIR)/logs/final.log

# the cells' layouts merged into the routed DEF;
# the memories stay empty
build/flow/%/final.gds: build/flow/%/final.odb flow/merge_gds.py
	@echo "gds: $@"
	@klayout -zz -rd def=$(@D)/final.def -rd out=$@ \
	  -rd lef="$(TECH_LEF) $(CELL_LEF) $$(ls $(MEMORY_DIR)/*.lef)" \
	  -rd gds="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -r flow/merge_gds.py > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }

# timing by clock at both corners, on a saved stage
$(FLOW_DIR)/reports/%_timing.txt: $(FLOW_DIR)/%.odb flow/read_design.tcl $(LAYOUT_HOOKS) flow/report_timing.tcl
	$(call layout,report_timing,$*,reports/$*,$(TREE))
	@cat $@

# router violations after the last detailed route, and endpoints that miss
# at global route, stop the route unless signoff/pending lists them
$(FLOW_DIR)/reports/route_check.txt: $(FLOW_DIR)/12_hold.odb $(FLOW_DIR)/reports/10_global_route_timing.txt signoff/pending
	@count=$$(grep -c '^ *violation type' $(FLOW_DIR)/12_hold_drc.rpt || true); \
	  missed=$$(awk 'NR > 1 && $$6 > 0 { n += $$6 } END { print n + 0 }' $(FLOW_DIR)/reports/10_global_route_timing.txt); \
	  { echo "router violations: $$count"; echo "endpoints missing at global route: $$missed"; } > $@; \
	  if [ "$$count" -gt 0 ] && ! grep -q '^fltx:routing' signoff/pending; then cat $@; rm $@; exit 1; fi; \
	  if [ "$$missed" -gt 0 ] && ! grep -q '^fltx:slack' signoff/pending; then cat $@; rm $@; exit 1; fi
	@cat $@

# hold buffers of the final layout by the class of their ends, and by stage
$(FLOW_DIR)/reports/hold_buffers.txt: $(FLOW_DIR)/final.odb flow/read_design.tcl $(LAYOUT_HOOKS) flow/hold_buffers.tcl
	$(call layout,hold_buffers,final,reports/hold,$(TREE))
	@for stage in 9_cts 10_global_route 12_hold final; do \
	  printf '%-44s %8d\n' "inserted at $$stage" \
	    $$(grep -h 'Inserted .* hold buffers' $(FLOW_DIR)/logs/$$stage.log | awk '{ n += $$4 } END { print n + 0 }'); \
	done >> $(FLOW_DIR)/reports/hold_buffers.txt
	@cat $@

# synthesized netlist against the RTL
$(FLOW_DIR)/equivalence/report.json: $(FLOW_DIR)/1_synth.v
	@echo "equivalence: $(FLOW_DIR)/1_synth.v"
	@LIBERTY="$(SLOW_LIBERTY) $$(ls $(MEMORY_DIR)/*.lib)" \
	  $(EQUIVALENCE) $(FLOW_DIR)/equivalence $< $(FLOW_DIR)/stages $(FLOW_DIR)/reference.v

# the final layout: die, macros, cell density and clock nets, and the congestion
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb flow/final_picture.tcl
	@echo "pictures: $@"
	@DEF=$(FLOW_DIR)/final.def OUT=$(FLOW_DIR)/final PICTURE_RESOLUTION=$(FINAL_PICTURE_RESOLUTION) \
	  LEF="$(TECH_LEF) $(CELL_LEF) $$(ls $(MEMORY_DIR)/*.lef)" \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) -log $(FLOW_DIR)/logs/final_picture.log flow/final_picture.tcl > /dev/null

# netlist of the routed layout against the RTL
$(FLOW_DIR)/final_equivalence/report.json: $(FLOW_DIR)/final.odb
	@echo "equivalence: $(FLOW_DIR)/final.v"
	@LIBERTY="$(SLOW_LIBERTY) $$(ls $(MEMORY_DIR)/*.lib)" \
	  $(FINAL_EQUIVALENCE) $(FLOW_DIR)/final_equivalence $(FLOW_DIR)/final.v $(FLOW_DIR)/stages $(RTL_FILES)

.PHONY: memories synth synth-equivalence floorplan place placed-reports floorplan-check early \
  cts global-route route final gds final-equivalence final-picture hold-report
memories: $(MEMORY_DIR)/release.txt
synth: $(FLOW_DIR)/1_synth.v
synth-equivalence: $(FLOW_DIR)/equivalence/report.json
floorplan: $(FLOW_DIR)/4_pins.odb
place: $(FLOW_DIR)/8_detail.odb
placed-reports: $(FLOW_DIR)/reports/placed_timing.txt $(FLOW_DIR)/reports/congestion.txt $(FLOW_DIR)/placed.png
floorplan-check: $(FLOW_DIR)/reports/floorplan_check.txt
cts: $(FLOW_DIR)/reports/9_cts_timing.txt
global-route: $(FLOW_DIR)/reports/10_global_route_timing.txt
route: $(FLOW_DIR)/reports/route_check.txt
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
final-equivalence: $(FLOW_DIR)/final_equivalence/report.json
final-picture: $(FLOW_DIR)/final.png
hold-report: $(FLOW_DIR)/reports/hold_buffers.txt

# constraints and taps before routing
early: $(FLOW_DIR)/8_detail.odb
	signoff run signoff/fltx.toml -D run=$(FLOW_RUN) -D synth_run=$(FLOW_RUN) --early $(FLOW_DIR)/8_detail.def

# the includer's own first target stays the default
.DEFAULT_GOAL := $(flow_default_goal)

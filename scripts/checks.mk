checks_default_goal := $(.DEFAULT_GOAL)

# checked run and stage; a stage before routing, from 7_stitch on, takes
# estimated parasitics
CHECK_RUN ?= $(FLOW_RUN)
CHECK_FLOW = build/flow/$(CHECK_RUN)
CHECK_STAGE ?= final
CHECK_PARASITICS ?= extracted
CHECK_DIR ?= build/checks/$(CHECK_RUN)
CHECK_WORK = $(CHECK_DIR)/$(CHECK_STAGE)
CHECK_REPORTS = $(CHECK_FLOW)/reports
CHECK_DATABASE = $(CHECK_FLOW)/$(CHECK_STAGE).odb

# the chains as relinked after the clock tree; a stage before 9_relink takes
# the stitch's list (7_stitch_chains.txt and 7_stitch.odb)
CHAIN_LIST ?= $(CHECK_FLOW)/9_relink_chains.txt
STITCH_DATABASE ?= $(CHECK_FLOW)/9_relink.odb
CHECK_SYNTH ?= $(CHECK_FLOW)/1_synth.v
CHECK_RTL ?= $(RTL_FILES)

CHECK_CORNERS := SS TT FF
CHECK_MODES := func shift
CHECK_SDC_func = $(FUNC_SDC)
CHECK_SDC_shift = constraints/shift.sdc

# the slow corner's libraries, and the same cells at the others
CHECK_LIBERTY_SS = $(SLOW_LIBERTY)
CHECK_LIBERTY_TT = $(subst _SS_,_TT_,$(SLOW_LIBERTY))
CHECK_LIBERTY_FF = $(subst _SS_,_FF_,$(SLOW_LIBERTY))

# models: the kit's cells, the project's memories
KIT_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
MEMORY_MODELS := tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x28.sv
RTL_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv build/verify/models/ICGx8DC_ASAP7_75t_L.sv $(MEMORY_MODELS)
CHECK_SIMULATION = sh tools/simulation.sh
export SIMULATE

ifeq ($(CHECK_PARASITICS),extracted)
CHECK_SPEF = $(CHECK_WORK)/parasitics.spef
else
CHECK_SPEF =
endif

# the settings of the last run; a change redoes every report
CHECK_SETTINGS = $(CHECK_DIR)/settings.txt

$(CHECK_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo '$(CHECK_STAGE) $(CHECK_PARASITICS) $(CHAIN_LIST) $(SPARE_MAP) $(SPARE_PATCH) $(SPARE_USED) $(CHECK_SYNTH)' \
	  '$(MACRO_COUNTS) $(foreach corner,$(CHECK_CORNERS),$(MACRO_EARLY_$(corner))) $(CLOCK_SKEW_LIMIT)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call check_session,SCRIPT,LOG,SETTINGS): one timing session on the checked stage
define check_session
	@mkdir -p $(CHECK_WORK)/logs
	@DATABASE=$(CHECK_DATABASE) SPEF=$(CHECK_SPEF) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) $(3) \
	  $(LAYOUT) -log $(CHECK_WORK)/logs/$(2).log scripts/$(1).tcl > /dev/null
endef

# netlist and parasitics of the checked stage
$(CHECK_WORK)/netlist.v: $(CHECK_DATABASE) scripts/write_netlist.tcl
	@echo "netlist: $@"
	$(call check_session,write_netlist,write_netlist,OUT=$@) || { tail -20 $(CHECK_WORK)/logs/write_netlist.log; exit 1; }

$(CHECK_WORK)/parasitics.spef: $(CHECK_DATABASE) scripts/extract.tcl
	@echo "extraction: $@"
	$(call check_session,extract,extract,SPEF=$@) || { tail -20 $(CHECK_WORK)/logs/extract.log; exit 1; }

$(CHECK_WORK)/cells.v: $(CHECK_WORK)/netlist.v scripts/cell_models.py
	@python3 scripts/cell_models.py --kit $(KIT_CELL_MODELS) --netlist $< --out $@

$(CHECK_DIR)/1_synth_cells.v: $(CHECK_SYNTH) scripts/cell_models.py
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/cell_models.py --kit $(KIT_CELL_MODELS) --netlist $< --out $@

# each report ends on its verdict and is kept when the check fails, so that
# every check runs; the targets at the end judge the verdicts

# scan shift through every chain
$(CHECK_REPORTS)/scan_shift.txt: $(CHECK_WORK)/netlist.v $(CHECK_WORK)/cells.v $(STITCH_DATABASE) $(CHAIN_LIST) \
    $(CHECK_SETTINGS) $(MEMORY_MODELS) tests/scan/fltx_scan_tb.sv scripts/scan_shift.py tools/simulation.sh
	@echo "scan shift: $(CHECK_STAGE)"
	@mkdir -p $(@D)
	@python3 scripts/scan_shift.py --chains $(CHAIN_LIST) --netlist $< \
	  --models $(CHECK_WORK)/cells.v $(MEMORY_MODELS) --bench tests/scan/fltx_scan_tb.sv \
	  --simulate "$(CHECK_SIMULATION)" --work $(CHECK_WORK)/scan_shift > $@.new; \
	  status=$$?; echo "scan shift $(CHECK_STAGE): $$([ $$status -eq 0 ] && echo PASS || echo FAIL)" >> $@.new
	@mv $@.new $@

# no control output unknown after reset, on the RTL and two netlists
XPROP_RUN = python3 scripts/xprop.py --bench tests/xprop/fltx_xprop_tb.sv --simulate "$(CHECK_SIMULATION)"

$(CHECK_REPORTS)/unknown_outputs.txt: $(CHECK_RTL) $(RTL_MODELS) $(CHECK_SYNTH) $(CHECK_DIR)/1_synth_cells.v \
    $(CHECK_WORK)/netlist.v $(CHECK_WORK)/cells.v $(CHECK_SETTINGS) tests/xprop/fltx_xprop_tb.sv scripts/xprop.py \
    tools/simulation.sh
	@echo "unknown outputs: RTL, 1_synth, $(CHECK_STAGE)"
	@mkdir -p $(@D)
	@status=0; \
	  $(XPROP_RUN) --name rtl --sources $(CHECK_RTL) $(RTL_MODELS) --work $(CHECK_DIR)/xprop_rtl > $@.new || status=1; \
	  $(XPROP_RUN) --name 1_synth --sources $(CHECK_SYNTH) $(CHECK_DIR)/1_synth_cells.v $(MEMORY_MODELS) \
	    --work $(CHECK_DIR)/xprop_1_synth >> $@.new || status=1; \
	  $(XPROP_RUN) --name $(CHECK_STAGE) --sources $(CHECK_WORK)/netlist.v $(CHECK_WORK)/cells.v \
	    $(MEMORY_MODELS) --work $(CHECK_WORK)/xprop >> $@.new || status=1; \
	  echo "unknown outputs: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)" >> $@.new
	@mv $@.new $@

# clock-path slew at every pin of each tree, per corner and mode; a session
# that stops early leaves a report without its verdict, which fails
CHECK_TIMING_INPUTS = $(CHECK_DATABASE) $(CHECK_SPEF) $(CHECK_SETTINGS) scripts/read_timing.tcl scripts/clock_network.tcl

$(CHECK_WORK)/clock_slew_%.txt: $(CHECK_TIMING_INPUTS) $(CHECK_SDC_func) $(CHECK_SDC_shift) scripts/clock_slew.tcl
	@echo "clock slew: $*"
	$(call check_session,clock_slew,clock_slew_$*,CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) \
	  SDC=$(CHECK_SDC_$(word 2,$(subst _, ,$*))) OUT=$@ \
	  LIBERTY="$(CHECK_LIBERTY_$(word 1,$(subst _, ,$*))) $$(ls $(MEMORY_DIR)/*.lib)") || true
	@test -s $@ || echo "FAIL clock slew $*: no report, see $(CHECK_WORK)/logs/clock_slew_$*.log" > $@

CLOCK_SLEW_PARTS = $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(CHECK_WORK)/clock_slew_$(corner)_$(mode).txt))

$(CHECK_REPORTS)/clock_slew.txt: $(CLOCK_SLEW_PARTS) $(CHECK_SETTINGS)
	@mkdir -p $(@D)
	@{ cat $(CLOCK_SLEW_PARTS); \
	  echo "clock slew $(CHECK_STAGE): $$([ $$(grep -l '^clock slew .*: PASS, 0 failures$$' $(CLOCK_SLEW_PARTS) | wc -l) \
	    -eq $(words $(CLOCK_SLEW_PARTS)) ] \
	    && echo PASS || echo FAIL)"; } > $@.new
	@mv $@.new $@

# final layout: the floorplan and scan check, then skew and insertion delay
# per clock and corner in functional mode, held to the tree's own skew bound,
# with each macro at least MACRO_EARLY_SS and MACRO_EARLY_FF ps early
# against its launch registers; the typical corner only reports it
MACRO_EARLY_TT ?= none

$(CHECK_WORK)/clock_skew_%.txt: $(CHECK_TIMING_INPUTS) $(CHECK_SDC_func) scripts/clock_skew.tcl
	@echo "clock skew: $*"
	$(call check_session,clock_skew,clock_skew_$*,CORNER=$* SDC=$(CHECK_SDC_func) MAX_SKEW=$(CLOCK_SKEW_LIMIT) OUT=$@ \
	  MACRO_EARLY="$(MACRO_EARLY_$*)" LIBERTY="$(CHECK_LIBERTY_$*) $$(ls $(MEMORY_DIR)/*.lib)") || true
	@test -s $@ || echo "FAIL clock skew $*: no report, see $(CHECK_WORK)/logs/clock_skew_$*.log" > $@

CLOCK_SKEW_PARTS = $(foreach corner,$(CHECK_CORNERS),$(CHECK_WORK)/clock_skew_$(corner).txt)

# each lane's centre at most LANE_DISTANCE_LIMIT um from the midpoint of its
# own table's pin edge, and at least LANE_SHARE_LIMIT of its cell area in its
# own region, so that a table's read data and address stay off the band
LANE_DISTANCE_LIMIT ?= 30
LANE_SHARE_LIMIT ?= 0.9
LANE_SETTINGS = --halo $(MACRO_HALO) --lane-channel $(LANE_CHANNEL) --lane-depth $(LANE_DEPTH) --lane-strip $(LANE_STRIP)
CHECK_LANE_SETTINGS = $(CHECK_DIR)/lane_settings.txt

$(CHECK_LANE_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo '$(LANE_SETTINGS) $(LANE_DISTANCE_LIMIT) $(LANE_SHARE_LIMIT)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

LANE_SCRIPTS = scripts/check_floorplan.py scripts/floorplan_tables.py scripts/lane_field.py

$(CHECK_REPORTS)/final_layout.txt: $(CHECK_DATABASE) $(CHECK_SETTINGS) $(CHECK_LANE_SETTINGS) $(LANE_SCRIPTS) \
    $(CLOCK_SKEW_PARTS)
	@echo "layout: $(CHECK_STAGE)"
	@mkdir -p $(@D)
	@python3 scripts/check_floorplan.py --def $(CHECK_FLOW)/$(CHECK_STAGE).def --final $(LANE_SETTINGS) \
	  --lane-distance $(LANE_DISTANCE_LIMIT) --lane-share $(LANE_SHARE_LIMIT) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MEMORY_DIR)/*.lef > $@.new; \
	  status=$$?; cat $(CLOCK_SKEW_PARTS) >> $@.new; \
	  echo "final layout $(CHECK_STAGE): $$([ $$status -eq 0 ] \
	    && [ $$(grep -l '^clock skew .*: PASS, 0 failures$$' $(CLOCK_SKEW_PARTS) | wc -l) -eq $(words $(CLOCK_SKEW_PARTS)) ] \
	    && echo PASS || echo FAIL)" >> $@.new
	@mv $@.new $@

# the lanes alone, with their table, for the layout track
$(CHECK_REPORTS)/lane_check.txt: $(CHECK_DATABASE) $(CHECK_LANE_SETTINGS) $(LANE_SCRIPTS)
	@echo "lane check: $(CHECK_STAGE)"
	@mkdir -p $(@D)
	@python3 scripts/lane_field.py --def $(CHECK_FLOW)/$(CHECK_STAGE).def --halo $(MACRO_HALO) --channel $(LANE_CHANNEL) \
	  --depth $(LANE_DEPTH) --strip $(LANE_STRIP) --max-distance $(LANE_DISTANCE_LIMIT) --min-share $(LANE_SHARE_LIMIT) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MEMORY_DIR)/*.lef > $@.new; \
	  status=$$?; echo "lane check $(CHECK_STAGE): $$([ $$status -eq 0 ] && echo PASS || echo FAIL)" >> $@.new
	@mv $@.new $@

.PHONY: lane-check
lane-check: $(CHECK_REPORTS)/lane_check.txt
	@cat $<
	@tail -1 $< | grep -q ': PASS$$'

# the clock structure of the final layout, for the specification: sinks,
# tree cells, levels, slew by pin class, wire by layer and each memory's tap,
# earliness and hold, per corner. A report only; it fails when a figure
# can't be read
CLOCK_STRUCTURE_PARTS = $(foreach corner,$(CHECK_CORNERS),$(CHECK_WORK)/clock_structure_$(corner).txt)

$(CHECK_WORK)/clock_structure_%.txt: $(CHECK_TIMING_INPUTS) $(CHECK_SDC_func) scripts/clock_structure.tcl
	@echo "clock structure: $*"
	$(call check_session,clock_structure,clock_structure_$*,CORNER=$* SDC=$(CHECK_SDC_func) OUT=$@ \
	  LIBERTY="$(CHECK_LIBERTY_$*) $$(ls $(MEMORY_DIR)/*.lib)") || true
	@test -s $@ || echo "FAIL clock structure $*: no report, see $(CHECK_WORK)/logs/clock_structure_$*.log" > $@

$(CHECK_REPORTS)/clock_structure.txt: $(CLOCK_STRUCTURE_PARTS) $(CHECK_SETTINGS)
	@mkdir -p $(@D)
	@{ cat $(CLOCK_STRUCTURE_PARTS); \
	  echo "clock structure $(CHECK_STAGE): $$([ $$(grep -l '^clock structure .*: PASS, 0 failures$$' $(CLOCK_STRUCTURE_PARTS) \
	    | wc -l) -eq $(words $(CLOCK_STRUCTURE_PARTS)) ] && echo PASS || echo FAIL)"; } > $@.new
	@mv $@.new $@

# every endpoint under a path exception, by mode, with the launch and
# capture clocks of its paths; fails on an exception that matches nothing or
# covers a path inside one clock
EXCEPTION_PARTS = $(foreach mode,$(CHECK_MODES),$(CHECK_WORK)/exceptions_$(mode).txt)

$(CHECK_WORK)/exceptions_%.txt: $(CHECK_TIMING_INPUTS) $(CHECK_SDC_func) $(CHECK_SDC_shift) scripts/exception_endpoints.tcl
	@echo "exception endpoints: $*"
	$(call check_session,exception_endpoints,exceptions_$*,MODE=$* SDC=$(CHECK_SDC_$*) OUT=$@ \
	  LIBERTY="$(CHECK_LIBERTY_SS) $$(ls $(MEMORY_DIR)/*.lib)") || true
	@test -s $@ || echo "FAIL exception endpoints $*: no report, see $(CHECK_WORK)/logs/exceptions_$*.log" > $@

$(CHECK_REPORTS)/exceptions.txt: $(EXCEPTION_PARTS) $(CHECK_SETTINGS)
	@mkdir -p $(@D)
	@{ cat $(EXCEPTION_PARTS); \
	  echo "exception endpoints $(CHECK_STAGE): $$([ $$(grep -l '^exception endpoints .*: PASS, 0 failures$$' \
	    $(EXCEPTION_PARTS) | wc -l) -eq $(words $(EXCEPTION_PARTS)) ] && echo PASS || echo FAIL)"; } > $@.new
	@mv $@.new $@

# spare cells: each of the map in the checked layout with its cell, place and
# orientation, inputs on the cluster's tie, outputs unread, gates, ties and
# tie nets dont_touch and every spare fixed in the database, and every placed
# flip-flop within reach of a cluster. The map is the one that detailed
# placement wrote, unless SPARE_MAP names another run's; after a metal-only
# change, the spares it used carry its patch's connections
SPARE_MAP ?= $(CHECK_FLOW)/8_detail_spares.txt
SPARE_CHANGE = $(if $(SPARE_PATCH),--patch $(SPARE_PATCH) --used $(SPARE_USED))

$(CHECK_WORK)/spare_status.txt: $(CHECK_DATABASE) $(CHECK_SETTINGS) scripts/spare_status.tcl
	@echo "spare status: $(CHECK_STAGE)"
	@rm -f $@
	$(call check_session,spare_status,spare_status,OUT=$@) || true

$(CHECK_REPORTS)/spares.txt: $(CHECK_DATABASE) $(CHECK_SETTINGS) $(CHECK_WORK)/spare_status.txt scripts/check_spares.py \
    scripts/check_floorplan.py $(SPARE_PATCH) $(SPARE_USED)
	@echo "spares: $(CHECK_STAGE) against $(SPARE_MAP)"
	@mkdir -p $(@D)
	@python3 scripts/check_spares.py --def $(CHECK_FLOW)/$(CHECK_STAGE).def --map $(SPARE_MAP) --reach $(SPARE_REACH) \
	  --status $(CHECK_WORK)/spare_status.txt $(SPARE_CHANGE) \
	  --halo $(MACRO_HALO) --lef $(TECH_LEF) $(CELL_LEF) $(MEMORY_DIR)/*.lef > $@.new 2>&1; \
	  status=$$?; echo "spares $(CHECK_STAGE): $$([ $$status -eq 0 ] && echo PASS || echo FAIL)" >> $@.new
	@mv $@.new $@

# the room for a metal-only change of the payload FIFO's stop and clear
# handshake: worst setup at SS and hold at FF around its registers on each
# clock, and the spare clusters within reach of them
FIFO_ROOM_CORNERS := SS FF
FIFO_ROOM_PARTS = $(FIFO_ROOM_CORNERS:%=$(CHECK_WORK)/fifo_room_%.txt)

$(CHECK_WORK)/fifo_room_%.txt: $(CHECK_TIMING_INPUTS) $(CHECK_SDC_func) scripts/fifo_room.tcl
	@echo "fifo room: $*"
	$(call check_session,fifo_room,fifo_room_$*,CORNER=$* SDC=$(CHECK_SDC_func) OUT=$@ SPARE_REACH=$(SPARE_REACH) \
	  LIBERTY="$(CHECK_LIBERTY_$*) $$(ls $(MEMORY_DIR)/*.lib)") || true
	@test -s $@ || echo "FAIL fifo room $*: no report, see $(CHECK_WORK)/logs/fifo_room_$*.log" > $@

$(CHECK_REPORTS)/fifo_room.txt: $(FIFO_ROOM_PARTS) $(CHECK_SETTINGS)
	@mkdir -p $(@D)
	@{ cat $(FIFO_ROOM_PARTS); \
	  echo "fifo room $(CHECK_STAGE): $$([ $$(grep -l '^fifo room .*: PASS$$' $(FIFO_ROOM_PARTS) | wc -l) \
	    -eq $(words $(FIFO_ROOM_PARTS)) ] && echo PASS || echo FAIL)"; } > $@.new
	@mv $@.new $@

# memory clocks on the routed layout: every macro clocked by its own
# wrapper's gate alone, the gate on the core clock's tree and on scan_en
MACRO_COUNTS ?= fakeram7_256x32:22 fakeram7_64x28:2

$(CHECK_REPORTS)/macro_clocks.txt: $(CHECK_DATABASE) $(CHECK_SETTINGS) scripts/check_macro_clocks.py scripts/check_floorplan.py
	@echo "macro clocks: $(CHECK_RUN) $(CHECK_STAGE)"
	@mkdir -p $(@D)
	@python3 scripts/check_macro_clocks.py --def $(CHECK_FLOW)/$(CHECK_STAGE).def --macros $(MACRO_COUNTS) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MEMORY_DIR)/*.lef > $@.new 2>&1; \
	  status=$$?; echo "macro clocks $(CHECK_RUN): $$([ $$status -eq 0 ] && echo PASS || echo FAIL)" >> $@.new
	@mv $@.new $@

# each target shows its report's failures and verdict, and fails with it
.PHONY: scan-shift unknown-outputs clock-slew final-layout spare-check fifo-room macro-clocks clock-structure \
  exception-endpoints project-checks
scan-shift: $(CHECK_REPORTS)/scan_shift.txt
unknown-outputs: $(CHECK_REPORTS)/unknown_outputs.txt
clock-slew: $(CHECK_REPORTS)/clock_slew.txt
final-layout: $(CHECK_REPORTS)/final_layout.txt
spare-check: $(CHECK_REPORTS)/spares.txt
fifo-room: $(CHECK_REPORTS)/fifo_room.txt
macro-clocks: $(CHECK_REPORTS)/macro_clocks.txt
clock-structure: $(CHECK_REPORTS)/clock_structure.txt
exception-endpoints: $(CHECK_REPORTS)/exceptions.txt

scan-shift unknown-outputs clock-slew final-layout spare-check fifo-room macro-clocks clock-structure \
  exception-endpoints:
	@grep -hE '^(FAIL|worst|core |SLVT |spares: |reach: |used: |macros|mac_clk|core_clk|axil_clk)' $< | head -24 || true
	@tail -1 $<
	@tail -1 $< | grep -q ': PASS$$'

project-checks: $(foreach name,scan_shift unknown_outputs clock_slew final_layout spares macro_clocks,$(CHECK_REPORTS)/$(name).txt)
	@for report in $^; do grep -h '^FAIL' $$report | head -8; tail -1 $$report; done
	@! tail -qn1 $^ | grep -qv ': PASS$$'

.DEFAULT_GOAL := $(checks_default_goal)

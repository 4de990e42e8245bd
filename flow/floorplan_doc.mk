floorplan_doc_default_goal := $(.DEFAULT_GOAL)

# the specification's floorplan tables and figure, rebuilt from the final
# DEF; a kept copy that differs fails
FLOORPLAN_DOC_DEF ?= $(FLOW_DIR)/final.def
FLOORPLAN_DOC_LAYOUT ?= $(FLOW_DIR)/final.odb
FLOORPLAN_DOC_SOURCE ?= run $(FLOW_RUN), release 1.7
FLOORPLAN_DOC_DIR := build/floorplan_doc
FLOORPLAN_DOC_TABLES := floorplan_units.inc floorplan_macros.inc floorplan_pins.inc floorplan_lanes.inc \
  floorplan_zones.inc
FLOORPLAN_DOC_FILES := $(FLOORPLAN_DOC_TABLES) floorplan.svg
FLOORPLAN_DOC_LEF = $(TECH_LEF) $(CELL_LEF) $(MEMORY_DIR)/*.lef
FLOORPLAN_DOC_SCRIPTS := scripts/floorplan_tables.py scripts/lane_field.py scripts/check_floorplan.py

# the lane regions and the zone budget follow the flow's settings; a change
# rebuilds the tables and the figure
FLOORPLAN_DOC_LANES = --halo $(MACRO_HALO) --lane-channel $(LANE_CHANNEL) --lane-depth $(LANE_DEPTH) \
  --lane-strip $(LANE_STRIP)
FLOORPLAN_DOC_SETTINGS := $(FLOORPLAN_DOC_DIR)/settings.txt

$(FLOORPLAN_DOC_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo '$(FLOORPLAN_DOC_LANES) $(MACRO_CHANNEL) $(PLACE_DENSITY) $(FLOORPLAN_DOC_SOURCE)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOORPLAN_DOC_TABLES:%=$(FLOORPLAN_DOC_DIR)/%) &: $(FLOORPLAN_DOC_LAYOUT) $(FLOORPLAN_DOC_SETTINGS) $(FLOORPLAN_DOC_SCRIPTS)
	@mkdir -p $(FLOORPLAN_DOC_DIR)
	@python3 scripts/floorplan_tables.py --def $(FLOORPLAN_DOC_DEF) --lef $(FLOORPLAN_DOC_LEF) --source "$(FLOORPLAN_DOC_SOURCE)" \
	  $(FLOORPLAN_DOC_LANES) --channel $(MACRO_CHANNEL) --density $(PLACE_DENSITY) \
	  --units $(FLOORPLAN_DOC_DIR)/floorplan_units.inc --macros $(FLOORPLAN_DOC_DIR)/floorplan_macros.inc \
	  --pins $(FLOORPLAN_DOC_DIR)/floorplan_pins.inc --lanes $(FLOORPLAN_DOC_DIR)/floorplan_lanes.inc \
	  --zones $(FLOORPLAN_DOC_DIR)/floorplan_zones.inc \
	  || { rm -f $(FLOORPLAN_DOC_TABLES:%=$(FLOORPLAN_DOC_DIR)/%); exit 1; }

$(FLOORPLAN_DOC_DIR)/floorplan.svg: $(FLOORPLAN_DOC_LAYOUT) $(FLOORPLAN_DOC_SETTINGS) scripts/floorplan_figure.py \
    $(FLOORPLAN_DOC_SCRIPTS)
	@mkdir -p $(@D)
	@python3 scripts/floorplan_figure.py --def $(FLOORPLAN_DOC_DEF) --lef $(FLOORPLAN_DOC_LEF) --source "$(FLOORPLAN_DOC_SOURCE)" \
	  $(FLOORPLAN_DOC_LANES) --out $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

.PHONY: floorplan-doc floorplan-doc-commit
floorplan-doc: $(FLOORPLAN_DOC_FILES:%=$(FLOORPLAN_DOC_DIR)/%)
	@status=0; for file in $(FLOORPLAN_DOC_FILES); do \
	  if cmp -s doc/$$file $(FLOORPLAN_DOC_DIR)/$$file; then echo "doc/$$file: as built"; \
	  else echo "FAIL doc/$$file: differs from $(FLOORPLAN_DOC_DIR)/$$file (make floorplan-doc-commit)"; status=1; fi; \
	done; exit $$status

floorplan-doc-commit: $(FLOORPLAN_DOC_FILES:%=$(FLOORPLAN_DOC_DIR)/%)
	cp $^ doc/

.DEFAULT_GOAL := $(floorplan_doc_default_goal)

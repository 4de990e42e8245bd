views_default_goal := $(.DEFAULT_GOAL)

# hand-off views of the final layout; the abstract and the timing models are
# also kept under views/ (make views-commit)
VIEWS_DIR := build/views
VIEWS_FLOW = $(CHECK_FLOW)
VIEWS_WORK := build/views_work
VIEWS_SIGNOFF := build/signoff/views
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_SIGNAL_LAYERS := M1 M2 M3 M4 M5 M6 M7
VIEWS_SUPPLY_LAYER := M9
VIEWS_SDC_func = $(FUNC_SDC)
VIEWS_SDC_shift = constraints/shift.sdc
VIEWS_COMMITTED := views/fltx.lef $(VIEWS_CORNERS:%=views/fltx_%.lib) views/fltx_spares.csv

VIEWS_FILES := $(VIEWS_DIR)/fltx.gds $(VIEWS_DIR)/fltx.lef $(VIEWS_DIR)/fltx.v $(VIEWS_DIR)/fltx_physical.v \
  $(VIEWS_CORNERS:%=$(VIEWS_DIR)/fltx_%.lib) $(VIEWS_CORNERS:%=$(VIEWS_DIR)/fltx_%.spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS_DIR)/fltx_$(mode)_%.sdc)) \
  $(VIEWS_DIR)/fltx_scan.txt $(VIEWS_DIR)/fltx_spares.csv

views_corner = $(word 2,$(subst _, ,$(1)))
views_mode = $(word 1,$(subst _, ,$(1)))

# $(call views_session,SCRIPT,LOG,SETTINGS): one router session on the final database
define views_session
	@mkdir -p $(VIEWS_WORK)/logs $(VIEWS_DIR)
	@DATABASE=$(VIEWS_FLOW)/final.odb $(3) \
	  $(LAYOUT) -log $(VIEWS_WORK)/logs/$(2).log flow/$(1).tcl > /dev/null \
	  || { tail -20 $(VIEWS_WORK)/logs/$(2).log; exit 1; }
endef

# layout and logic netlist as the flow left them
$(VIEWS_DIR)/fltx.gds: $(VIEWS_FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/fltx.v: $(VIEWS_FLOW)/final.odb
	@mkdir -p $(@D)
	cp $(VIEWS_FLOW)/final.v $@

# abstract and physical netlist; the abstract must match the final DEF
$(VIEWS_WORK)/fltx_raw.lef $(VIEWS_DIR)/fltx_physical.v &: $(VIEWS_FLOW)/final.odb flow/views_abstract.tcl
	@echo "abstract: $(VIEWS_DIR)/fltx.lef"
	$(call views_session,views_abstract,abstract,LEF=$(VIEWS_WORK)/fltx_raw.lef NETLIST=$(VIEWS_DIR)/fltx_physical.v)

$(VIEWS_DIR)/fltx.lef: $(VIEWS_WORK)/fltx_raw.lef scripts/views_lef.py
	@python3 scripts/views_lef.py --raw $< --lef $@.new --def $(VIEWS_FLOW)/final.def \
	  --signal-layers $(VIEWS_SIGNAL_LAYERS) --supply-layer $(VIEWS_SUPPLY_LAYER) || { rm -f $@.new $@; exit 1; }
	@mv $@.new $@

# sign-off's own extraction, in a run of its own, copied at once since any
# later run empties that folder
$(VIEWS_CORNERS:%=$(VIEWS_DIR)/fltx_%.spef) &: $(VIEWS_FLOW)/final.odb
	@echo "extraction: $(VIEWS_SIGNOFF)"
	@mkdir -p $(VIEWS_DIR)
	signoff run signoff/fltx.toml -D run=$(CHECK_RUN) -j $(THREADS) --only parasitics --out $(VIEWS_SIGNOFF)
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["parasitics"]["status"] != "pass")' \
	  $(VIEWS_SIGNOFF)/report.json || { echo "FAIL extraction: see $(VIEWS_SIGNOFF)/report.json"; exit 1; }
	@for corner in $(VIEWS_CORNERS); do cp $(VIEWS_SIGNOFF)/parasitics/$$corner.spef $(VIEWS_DIR)/fltx_$$corner.spef; done

# timing models in func, one corner a session, from constraints without
# drivers; each is read back by a fresh timer and held to its corner and pins
$(VIEWS_WORK)/func_model.sdc: $(FUNC_SDC) scripts/views_sdc.py
	@mkdir -p $(@D)
	@python3 scripts/views_sdc.py model --sdc $< --out $@

$(VIEWS_DIR)/fltx_%.lib: $(VIEWS_DIR)/fltx_%.spef $(VIEWS_WORK)/func_model.sdc $(VIEWS_DIR)/fltx.lef \
    $(VIEWS_FLOW)/final.odb flow/views_read.tcl flow/views_model.tcl flow/views_liberty_check.tcl scripts/views_liberty.py
	@echo "timing model: $@"
	$(call views_session,views_model,model_$*,CORNER=$* SPEF=$< SDC=$(VIEWS_WORK)/func_model.sdc OUT=$@.new \
	  LIBERTY="$(CHECK_LIBERTY_$*) $$(ls $(MEMORY_DIR)/*.lib)")
	@MODEL=$@.new sta -no_splash -no_init -exit flow/views_liberty_check.tcl > $(VIEWS_WORK)/fltx_$*.readback 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/fltx_$*.readback; echo "FAIL $@: the timer can't read it back"; rm -f $@.new $@; exit 1; }
	@python3 scripts/views_liberty.py check --model $@.new --readback $(VIEWS_WORK)/fltx_$*.readback \
	  --lef $(VIEWS_DIR)/fltx.lef --kit $(firstword $(CHECK_LIBERTY_$*)) --corner $* || { rm -f $@.new $@; exit 1; }
	@mv $@.new $@

# a view must not take the slow corner's clock-to-output
$(VIEWS_WORK)/corners.txt: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/fltx_%.lib) scripts/views_liberty.py
	@python3 scripts/views_liberty.py order $(VIEWS_CORNERS:%=$(VIEWS_DIR)/fltx_%.lib) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# plain SDC by mode and corner: the budgets that count from the mean clock
# arrival become numbers, and the plain file must time no port easier than
# the project's constraints do
$(VIEWS_WORK)/arrivals_%.txt: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/fltx_%.spef) $(VIEWS_SDC_func) $(VIEWS_SDC_shift) \
    $(VIEWS_FLOW)/final.odb flow/views_read.tcl flow/views_arrival.tcl
	@echo "clock arrival: $* $(VIEWS_SDC_$(call views_mode,$*))"
	$(call views_session,views_arrival,arrival_$*,SPEF=$(VIEWS_DIR)/fltx_$(call views_corner,$*).spef \
	  SDC=$(VIEWS_SDC_$(call views_mode,$*)) OUT=$@.new SLACKS=$(VIEWS_WORK)/slacks_$*.txt \
	  LIBERTY="$(CHECK_LIBERTY_$(call views_corner,$*)) $$(ls $(MEMORY_DIR)/*.lib)")
	@mv $@.new $@

$(VIEWS_DIR)/fltx_%.sdc: $(VIEWS_WORK)/arrivals_%.txt scripts/views_sdc.py flow/views_plain_check.tcl
	@python3 scripts/views_sdc.py plain --sdc $(VIEWS_SDC_$(call views_mode,$*)) --arrivals $< \
	  --mode $(call views_mode,$*) --corner $(call views_corner,$*) --out $@.new
	$(call views_session,views_plain_check,plain_$*,SPEF=$(VIEWS_DIR)/fltx_$(call views_corner,$*).spef SDC=$@.new \
	  SLACKS=$(VIEWS_WORK)/plain_slacks_$*.txt LIBERTY="$(CHECK_LIBERTY_$(call views_corner,$*)) $$(ls $(MEMORY_DIR)/*.lib)")
	@python3 scripts/views_sdc.py compare --project $(VIEWS_WORK)/slacks_$*.txt --plain $(VIEWS_WORK)/plain_slacks_$*.txt \
	  --project-log $(VIEWS_WORK)/logs/arrival_$*.log --plain-log $(VIEWS_WORK)/logs/plain_$*.log --name $@ \
	  || { rm -f $@.new $@; exit 1; }
	@mv $@.new $@

# scan chains traced in the final netlist and held to the stitching's list
$(VIEWS_DIR)/fltx_scan.txt: $(VIEWS_FLOW)/final.odb $(CHAIN_LIST) flow/views_scan.tcl
	@echo "scan: $@"
	$(call views_session,views_scan,scan,CHAIN_LIST=$(CHAIN_LIST) OUT=$@)
	@grep '^chain' $@

# the spare map, from the final DEF, with the function of each spare that a
# metal-only change used
$(VIEWS_DIR)/fltx_spares.csv: $(VIEWS_FLOW)/final.odb scripts/views_spares.py scripts/check_floorplan.py $(SPARE_USED)
	@mkdir -p $(@D)
	@python3 scripts/views_spares.py --def $(VIEWS_FLOW)/final.def $(if $(SPARE_USED),--used $(SPARE_USED)) --out $@.new \
	  || { rm -f $@.new $@; exit 1; }
	@mv $@.new $@

.SECONDARY: $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS_WORK)/arrivals_$(mode)_%.txt))

.PHONY: views views-commit
views: $(VIEWS_FILES) $(VIEWS_WORK)/corners.txt
	@ls -l $(VIEWS_FILES)
	@for view in $(VIEWS_COMMITTED); do \
	  if [ ! -f $$view ]; then echo "$$view: not kept yet (make views-commit)"; \
	  elif cmp -s $$view $(VIEWS_DIR)/$$(basename $$view); then echo "$$view: as built"; \
	  else echo "$$view: differs from $(VIEWS_DIR)/$$(basename $$view) (make views-commit)"; fi; \
	done

# the abstract and timing models that the repository keeps
views-commit: views
	@mkdir -p views
	cp $(VIEWS_COMMITTED:views/%=$(VIEWS_DIR)/%) views/

.DEFAULT_GOAL := $(views_default_goal)

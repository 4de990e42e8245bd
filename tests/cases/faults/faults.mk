include tools/tools.mk
include flow/flow.mk

FAULTS := skipped_scan_flop slvt_over_share die_off_aspect macro_in_halo delayed_clock_branch weak_clock_driver spare_removed spare_input_on_signal spare_unprotected macro_clock_ungated \
  lane_outside_region

# each fault edits the final layout in place and writes its DEF again, as
# the last stage does
.PHONY: $(FAULTS)
$(FAULTS):
	@mkdir -p $(FLOW_DIR)/logs
	@DATABASE=$(FLOW_DIR)/final.odb DEF=$(FLOW_DIR)/final.def \
	  $(LAYOUT) -log $(FLOW_DIR)/logs/fault_$@.log tests/cases/faults/$@.tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/logs/fault_$@.log; exit 1; }
	@grep '^fault:' $(FLOW_DIR)/logs/fault_$@.log

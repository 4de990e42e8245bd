include tools/tools.mk
include flow/flow.mk

FAULTS := skipped_scan_flop slvt_over_share die_off_aspect macro_in_halo delayed_clock_branch weak_clock_driver spare_removed spare_input_on_signal spare_unprotected

# each fault edits the final layout of the metal-only change in place and
# writes its DEF again, as the change's last stage does
.PHONY: $(FAULTS) spare_use_unlisted base_changed
$(FAULTS):
	@mkdir -p $(CHANGE_DIR)/logs
	@DATABASE=$(CHANGE_DIR)/final.odb DEF=$(CHANGE_DIR)/final.def \
	  $(LAYOUT) -log $(CHANGE_DIR)/logs/fault_$@.log tests/cases/faults/$@.tcl > /dev/null \
	  || { tail -20 $(CHANGE_DIR)/logs/fault_$@.log; exit 1; }
	@grep '^fault:' $(CHANGE_DIR)/logs/fault_$@.log

# the read side's second LFSR bit left out of the change's list of used spares
spare_use_unlisted:
	@grep -q '^rd_step2 spare_c57_dff1 ' $(CHANGE_DIR)/patch_map.txt
	@sed -i '/^rd_step2 /d' $(CHANGE_DIR)/patch_map.txt
	@echo "fault: rd_step2 (spare_c57_dff1) left out of $(CHANGE_DIR)/patch_map.txt"

# one line of the base's final DEF changed
base_changed:
	@sed -i '0,/^DESIGN /s/^DESIGN \(.*\) ;/DESIGN \1_changed ;/' $(BASE_DIR)/final.def
	@grep -q '^DESIGN .*_changed ;' $(BASE_DIR)/final.def
	@echo "fault: the DESIGN line of $(BASE_DIR)/final.def renamed"

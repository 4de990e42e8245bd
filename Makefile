include tools/tools.mk

# release 1.7: the core logic behind the AXI4-Lite slave takes the core
# reset one axil_clk cycle late, laid out on release 1.5's floorplan in the
# run main
FLOW_RUN ?= main

include flow/flow.mk
include scripts/checks.mk
include flow/views.mk
include flow/floorplan_doc.mk

PYTHON ?= python3

VERIFY_BUILD := $(CURDIR)/build/verify

# kit cells for the simulator. The memory clock gate's cell has the function
# of ICGx1, so its model is the ICGx1 model under the cell's own name
GATE_MODEL := build/verify/models/ICGx8DC_ASAP7_75t_L.sv
SIMULATION_MODELS := $(wildcard tb/models/*.sv) $(GATE_MODEL)

UNIT_BUILD := $(VERIFY_BUILD)/unit
UNIT_BENCHES := fltx_cc_solver_tb fltx_ifft64_tb fltx_cp_window_tb fltx_encoder_chain_tb fltx_ingress_tb \
  fltx_ingress_late_tb fltx_ingress_short_tb fltx_regs_tb fltx_reset_ports_tb fltx_reset_ports_late_tb \
  fltx_reset_delay_tb
UNIT_TOP_fltx_ingress_late_tb := fltx_ingress_tb
UNIT_TOP_fltx_ingress_short_tb := fltx_ingress_tb
UNIT_TOP_fltx_reset_ports_late_tb := fltx_reset_ports_tb
UNIT_STARTS := zeros,ones,seed1,seed2,seed3
UNIT_FLAGS = $(VERILATOR_FLAGS) --x-initial unique --x-assign unique
VERILATOR_FLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS)

.PHONY: all cases unit bench sidelobe-check ci signoff

all: place placed-reports

# the memory clock gate's model
$(GATE_MODEL): tb/models/ICGx1_ASAP7_75t_L.sv
	@mkdir -p $(@D)
	sed 's/^module ICGx1_ASAP7_75t_L /module ICGx8DC_ASAP7_75t_L /' $< > $@

# vectors from the reference model
cases:
	$(PYTHON) model/gen_unit_cases.py --out tests/cases/unit
	$(PYTHON) tests/cases/gen_bench_cases.py --out tests/cases/bench

# unit benches in Verilator, each from zeros, ones and three random start
# states; a run passes on a zero exit and its own pass line
unit_top = $(or $(UNIT_TOP_$*),$*)

unit: $(UNIT_BENCHES:%=$(UNIT_BUILD)/%.pass)

$(UNIT_BUILD)/%.pass: tests/unit/%.f $(wildcard tests/unit/*.sv) tests/unit/run_starts.py $(RTL_FILES) $(GATE_MODEL) \
    $(wildcard tests/cases/unit/*/*)
	@mkdir -p $(UNIT_BUILD)/$*
	@echo 'bind $(unit_top) fltx_start_probe start_probe();' > $(UNIT_BUILD)/$*/start_probe.sv
	verilator $(UNIT_FLAGS) -f tests/unit/$*.f tests/unit/fltx_start_probe.sv $(UNIT_BUILD)/$*/start_probe.sv \
	  --top-module $(unit_top) -Mdir $(UNIT_BUILD)/$* -o sim > $(UNIT_BUILD)/$*.build.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/$*.build.log; exit 1; }
	$(PYTHON) tests/unit/run_starts.py --sim $(UNIT_BUILD)/$*/sim --logs $(UNIT_BUILD)/$* --run $* \
	  --starts $(UNIT_STARTS) --pass-line 'PASS|[^0-9]0 failed' --jobs $(THREADS)
	@touch $@

# the ingress bench with resets from the specified minimum of four edges up
# to 14 cycles and in pairs, with every check on, then pulses below the
# minimum judged on the fifo's own rules. The error limit is raised so that
# every failing pulse is counted; make unit runs the same bench without it.
# The 1.1 fifo breaks its pointer rules for pulses shorter than its handshake
SHORT_RESETS_BUILD := $(VERIFY_BUILD)/short_resets

.PHONY: short-resets

short-resets: tests/unit/fltx_ingress_short_tb.f tests/unit/fltx_ingress_tb.sv tests/unit/run_starts.py \
    $(RTL_FILES)
	@mkdir -p $(SHORT_RESETS_BUILD)
	@echo 'bind fltx_ingress_tb fltx_start_probe start_probe();' > $(SHORT_RESETS_BUILD)/start_probe.sv
	verilator $(UNIT_FLAGS) -f tests/unit/fltx_ingress_short_tb.f tests/unit/fltx_start_probe.sv \
	  $(SHORT_RESETS_BUILD)/start_probe.sv --top-module fltx_ingress_tb -Mdir $(SHORT_RESETS_BUILD)/obj -o sim \
	  > $(SHORT_RESETS_BUILD)/build.log 2>&1 || { tail -20 $(SHORT_RESETS_BUILD)/build.log; exit 1; }
	$(PYTHON) tests/unit/run_starts.py --sim $(SHORT_RESETS_BUILD)/obj/sim --logs $(SHORT_RESETS_BUILD) \
	  --run 'short=+verilator+error+limit+1000000' --starts $(UNIT_STARTS) --jobs $(THREADS)

# the top-level bench in Verilator with sign-off's runs and clock period, from
# all ones and three random start states
BENCH_STARTS_BUILD := $(VERIFY_BUILD)/bench_starts
BENCH_STARTS := ones,seed1,seed2,seed3

.PHONY: bench-starts handshake-mutants mutant-proof

bench-starts: $(RTL_FILES) $(GATE_MODEL) tb/fltx_tb.sv tests/unit/fltx_start_probe.sv tests/unit/run_starts.py
	@mkdir -p $(BENCH_STARTS_BUILD)
	@echo 'bind fltx_tb fltx_start_probe start_probe();' > $(BENCH_STARTS_BUILD)/start_probe.sv
	verilator $(UNIT_FLAGS) $(SIMULATION_MODELS) $(RTL_FILES) tb/fltx_tb.sv \
	  tests/unit/fltx_start_probe.sv $(BENCH_STARTS_BUILD)/start_probe.sv --top-module fltx_tb \
	  -Mdir $(BENCH_STARTS_BUILD)/obj -o sim > $(BENCH_STARTS_BUILD)/build.log 2>&1 \
	  || { tail -20 $(BENCH_STARTS_BUILD)/build.log; exit 1; }
	$(PYTHON) tests/unit/run_starts.py --sim $(BENCH_STARTS_BUILD)/obj/sim --logs $(BENCH_STARTS_BUILD) \
	  --design $(CURDIR)/$(DESIGN_JSON) --starts $(BENCH_STARTS) --jobs $(THREADS)

# the top-level bench with the late-synchronizer model (each
# synchronizer may resolve a cycle late, each crossing bit arrive up to 740 ps
# late), from three random start states, which also draw the late cycles
BENCH_LATE_BUILD := $(VERIFY_BUILD)/bench_late
BENCH_LATE_STARTS := seed1,seed2,seed3

.PHONY: bench-late

bench-late: $(RTL_FILES) $(GATE_MODEL) tb/fltx_tb.sv tests/unit/fltx_start_probe.sv tests/unit/run_starts.py
	@mkdir -p $(BENCH_LATE_BUILD)
	@echo 'bind fltx_tb fltx_start_probe start_probe();' > $(BENCH_LATE_BUILD)/start_probe.sv
	verilator $(UNIT_FLAGS) +define+FLTX_SYNC_LATE $(SIMULATION_MODELS) $(RTL_FILES) tb/fltx_tb.sv \
	  tests/unit/fltx_start_probe.sv $(BENCH_LATE_BUILD)/start_probe.sv --top-module fltx_tb \
	  -Mdir $(BENCH_LATE_BUILD)/obj -o sim > $(BENCH_LATE_BUILD)/build.log 2>&1 \
	  || { tail -20 $(BENCH_LATE_BUILD)/build.log; exit 1; }
	$(PYTHON) tests/unit/run_starts.py --sim $(BENCH_LATE_BUILD)/obj/sim --logs $(BENCH_LATE_BUILD) \
	  --design $(CURDIR)/$(DESIGN_JSON) --starts $(BENCH_LATE_STARTS) --jobs $(THREADS)

# mutants of the payload FIFO's stop and clear handshake and of its reset
# hold, each of which the late-synchronizer or the short-reset ingress bench
# must catch, or else list with its reason in tests/cases/mutants/survivors.txt
HANDSHAKE_BUILD := $(VERIFY_BUILD)/handshake_mutants

handshake-mutants:
	THREADS=$(THREADS) sh tests/unit/handshake_mutants.sh $(HANDSHAKE_BUILD) \
	  $$(ls tests/cases/mutants/*.patch)

# a core_rst_n glitch between two edges in the workload run, at two points
# just before the solver takes a subcarrier bank; frames must keep leaving.
# The bench's own reset checks do not know of the forced glitch and report
# errors after it, so only the probe's verdict is read
CORE_GLITCH_BUILD := $(VERIFY_BUILD)/core_glitch
CORE_GLITCH_POINTS := 5 9

.PHONY: core-glitch

core-glitch: $(RTL_FILES) $(GATE_MODEL) tb/fltx_tb.sv tests/unit/fltx_core_glitch.sv
	@mkdir -p $(CORE_GLITCH_BUILD)
	@echo 'bind fltx_tb fltx_core_glitch core_glitch();' > $(CORE_GLITCH_BUILD)/bind.sv
	verilator $(UNIT_FLAGS) $(SIMULATION_MODELS) $(RTL_FILES) tb/fltx_tb.sv tests/unit/fltx_core_glitch.sv \
	  $(CORE_GLITCH_BUILD)/bind.sv --top-module fltx_tb -Mdir $(CORE_GLITCH_BUILD)/obj -o sim \
	  > $(CORE_GLITCH_BUILD)/build.log 2>&1 || { tail -20 $(CORE_GLITCH_BUILD)/build.log; exit 1; }
	@status=0; for point in $(CORE_GLITCH_POINTS); do \
	  $(CORE_GLITCH_BUILD)/obj/sim +test=workload +period_ns=0.7407 +glitch=$$point \
	    > $(CORE_GLITCH_BUILD)/glitch_$$point.log 2>&1; \
	  line=$$(grep '^CORE GLITCH' $(CORE_GLITCH_BUILD)/glitch_$$point.log); \
	  echo "glitch $$point: $${line:-no verdict}"; \
	  echo "$$line" | grep -q '^CORE GLITCH PASS' || status=1; done; exit $$status

# mutants of the core reset delay behind the AXI4-Lite slave, each of which
# the reset delay's unit bench, the reset-ports bench, the bench's core reset
# run or the glitch run must catch
RESET_MUTANTS_BUILD := $(VERIFY_BUILD)/reset_mutants

.PHONY: reset-mutants

reset-mutants: $(GATE_MODEL)
	THREADS=$(THREADS) sh tests/unit/reset_mutants.sh $(RESET_MUTANTS_BUILD) \
	  $$(ls tests/cases/reset_mutants/*.patch)

# proof that the carrier mutant of the mapper changes no subcarrier write
PROOF_BUILD := build/mutant_proof

mutant-proof:
	@rm -rf $(PROOF_BUILD)
	@mkdir -p $(PROOF_BUILD)
	cp rtl/fltx_mapper.sv tests/cases/mutant_proof/mapper_carrier_miter.sv tests/cases/mutant_proof/mapper_carrier.sby $(PROOF_BUILD)/
	cd $(PROOF_BUILD) && patch -s -o fltx_mapper_mutant.sv fltx_mapper.sv < $(CURDIR)/tests/cases/mutant_proof/mapper_carrier.patch
	sed -i 's/^module fltx_mapper (/module fltx_mapper_mutant (/' $(PROOF_BUILD)/fltx_mapper_mutant.sv
	cd $(PROOF_BUILD) && sby -f mapper_carrier.sby proof > proof.log 2>&1 || { tail -20 proof.log; exit 1; }
	@grep 'DONE' $(PROOF_BUILD)/proof.log

# the top-level bench as the sign-off command runs it, with coverage and
# mutants
bench:
	signoff run signoff/fltx.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# sidelobe reduction at the recommended setting on real frames of every
# scheme; a miss listed in signoff/pending leaves the check open, not failed
SIDELOBE_REPORT := $(VERIFY_BUILD)/sidelobe.txt

$(SIDELOBE_REPORT): model/fltx_model.py scripts/sidelobe_check.py signoff/pending
	@mkdir -p $(@D)
	@$(PYTHON) scripts/sidelobe_check.py --jobs $(THREADS) > $@.new; status=$$?; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; tail -1 $@; else cat $@.new; exit $$status; fi

sidelobe-check: $(SIDELOBE_REPORT)
	@cat $<

# what every landing runs, in two tracks side by side. The verification
# track: the bench with coverage and mutants, the sidelobe check, the unit
# benches (the short resets included), the bench from random starts and
# with the late-synchronizer model, the core reset glitch, the handshake
# mutants, the reset mutants and the mutant proof. The layout track: the layout at full size through
# detailed routing with the
# floorplan and scan check, early sign-off, equivalence of the synthesized
# and routed netlists to the RTL, each lane against its own table's region,
# the macro clock check, the spare check, the scan shift through every
# chain, the final DEF against release 1.7's checksum and the
# specification's floorplan tables and figure against that DEF. The
# rebuilds of earlier releases take 13 minutes or more each and run outside
# CI.
# The layout keeps sign-off's thread count, so that it repeats exactly
CI_LOGS := build/ci
CI_LAYOUT_THREADS := 4
CI_VERIFY_THREADS := 8
CI_VERIFY_STEPS := bench sidelobe-check unit bench-starts bench-late core-glitch handshake-mutants reset-mutants \
  mutant-proof
CI_LAYOUT_STEPS := route placed-reports floorplan-check early synth-equivalence final-equivalence lane-check \
  macro-clocks spare-check scan-shift release-1.7 floorplan-doc

ci: $(GATE_MODEL)
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@MAKE='$(MAKE)' sh scripts/ci_track.sh layout $(CI_LAYOUT_THREADS) $(CI_LOGS) $(CI_LAYOUT_STEPS) & layout=$$!; \
	  MAKE='$(MAKE)' sh scripts/ci_track.sh verify $(CI_VERIFY_THREADS) $(CI_LOGS) $(CI_VERIFY_STEPS) & verify=$$!; \
	  status=0; wait $$layout || status=1; wait $$verify || status=1; \
	  echo "CI step times:"; cat $(CI_LOGS)/layout.times $(CI_LOGS)/verify.times; \
	  echo "CI: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; exit $$status

# releases 1.1 and 1.2, each rebuilt from the commit that signed off 1.2 in a
# tree of its own, with the flow of that commit; each final DEF is held to
# its committed checksum
HISTORY_COMMIT := cae495765894953e1070c6e7b6ed114b0c00a175
HISTORY_DIR := build/history/release_1_2
HISTORY_THREADS := 4

# the history's make runs without the variables of this tree's makefiles and
# command line, which make exports. Its own settings (hold margin and the
# like) are ?= defaults, so this tree's values would otherwise replace them
HISTORY_ENV = env -u MAKEFLAGS -u MFLAGS \
  $(foreach name,$(.VARIABLES),$(if $(filter file command override,$(firstword $(origin $(name)))),-u '$(name)'))

$(HISTORY_DIR)/tree.stamp: flow/release_1_1_final.sha256 flow/release_1_2_final.sha256
	@echo "history: $(HISTORY_COMMIT) in $(HISTORY_DIR)"
	@rm -rf $(HISTORY_DIR)
	@mkdir -p $(HISTORY_DIR)
	git archive $(HISTORY_COMMIT) | tar -x -C $(HISTORY_DIR)
	@touch $@

# $(call release_check,NAME,DEF,CHECKSUM): the release's final DEF against its checksum
define release_check
	@expected=$$(cut -d' ' -f1 $(3)); actual=$$(sha256sum $(2) | cut -d' ' -f1); \
	  { echo "$(1) $(2): sha256 $$actual"; echo "$(1) committed: sha256 $$expected"; \
	    echo "$(1) check: $$([ "$$actual" = "$$expected" ] && echo PASS || echo FAIL)"; } > build/history/$(1).txt
	@cat build/history/$(1).txt
	@tail -1 build/history/$(1).txt | grep -q ': PASS$$'
endef

.PHONY: release-1.1 release-1.2 release-1.3 release-1.4 release-1.5 release-1.6

release-1.1: $(HISTORY_DIR)/tree.stamp
	@echo "make -C $(HISTORY_DIR) THREADS=$(HISTORY_THREADS) release-1.1"
	@$(HISTORY_ENV) $(MAKE) -C $(HISTORY_DIR) THREADS=$(HISTORY_THREADS) release-1.1
	$(call release_check,release-1.1,$(HISTORY_DIR)/build/flow/base/final.def,flow/release_1_1_final.sha256)

release-1.2: release-1.1
	@echo "make -C $(HISTORY_DIR) THREADS=$(HISTORY_THREADS) metal-change"
	@$(HISTORY_ENV) $(MAKE) -C $(HISTORY_DIR) THREADS=$(HISTORY_THREADS) metal-change
	$(call release_check,release-1.2,$(HISTORY_DIR)/build/flow/change-1.2/final.def,flow/release_1_2_final.sha256)

# release 1.3, rebuilt from the commit that signed it off, in a tree of its
# own with that commit's flow. The tree does not depend on the checksum, so a
# changed checksum is judged again without a new layout
RELEASE_1_3_COMMIT := c2ddf308521cc36000a68d0b3d68188876e324d0
RELEASE_1_3_DIR := build/history/release_1_3

$(RELEASE_1_3_DIR)/tree.stamp:
	@echo "history: $(RELEASE_1_3_COMMIT) in $(RELEASE_1_3_DIR)"
	@rm -rf $(RELEASE_1_3_DIR)
	@mkdir -p $(RELEASE_1_3_DIR)
	git archive $(RELEASE_1_3_COMMIT) | tar -x -C $(RELEASE_1_3_DIR)
	@touch $@

release-1.3: $(RELEASE_1_3_DIR)/tree.stamp
	@echo "make -C $(RELEASE_1_3_DIR) THREADS=$(HISTORY_THREADS) final"
	@$(HISTORY_ENV) $(MAKE) -C $(RELEASE_1_3_DIR) THREADS=$(HISTORY_THREADS) final
	$(call release_check,release-1.3,$(RELEASE_1_3_DIR)/build/flow/main/final.def,flow/release_1_3_final.sha256)

# release 1.4, rebuilt from its own commit like release 1.3
RELEASE_1_4_COMMIT := 23ec70201681cdc9710efaa22a978f340d8f520c
RELEASE_1_4_DIR := build/history/release_1_4

$(RELEASE_1_4_DIR)/tree.stamp:
	@echo "history: $(RELEASE_1_4_COMMIT) in $(RELEASE_1_4_DIR)"
	@rm -rf $(RELEASE_1_4_DIR)
	@mkdir -p $(RELEASE_1_4_DIR)
	git archive $(RELEASE_1_4_COMMIT) | tar -x -C $(RELEASE_1_4_DIR)
	@touch $@

release-1.4: $(RELEASE_1_4_DIR)/tree.stamp
	@echo "make -C $(RELEASE_1_4_DIR) THREADS=$(HISTORY_THREADS) final"
	@$(HISTORY_ENV) $(MAKE) -C $(RELEASE_1_4_DIR) THREADS=$(HISTORY_THREADS) final
	$(call release_check,release-1.4,$(RELEASE_1_4_DIR)/build/flow/main/final.def,flow/release_1_4_final.sha256)

# release 1.5, rebuilt from its own commit like release 1.3
RELEASE_1_5_COMMIT := 48f18b0988156a836cfe174046bf827fcba37a85
RELEASE_1_5_DIR := build/history/release_1_5

$(RELEASE_1_5_DIR)/tree.stamp:
	@echo "history: $(RELEASE_1_5_COMMIT) in $(RELEASE_1_5_DIR)"
	@rm -rf $(RELEASE_1_5_DIR)
	@mkdir -p $(RELEASE_1_5_DIR)
	git archive $(RELEASE_1_5_COMMIT) | tar -x -C $(RELEASE_1_5_DIR)
	@touch $@

release-1.5: $(RELEASE_1_5_DIR)/tree.stamp
	@echo "make -C $(RELEASE_1_5_DIR) THREADS=$(HISTORY_THREADS) final"
	@$(HISTORY_ENV) $(MAKE) -C $(RELEASE_1_5_DIR) THREADS=$(HISTORY_THREADS) final
	$(call release_check,release-1.5,$(RELEASE_1_5_DIR)/build/flow/main/final.def,flow/release_1_5_final.sha256)

# release 1.6, rebuilt from its own commit like release 1.3
RELEASE_1_6_COMMIT := b01fda1f3e45fee387db4808f73b6211168bda87
RELEASE_1_6_DIR := build/history/release_1_6

$(RELEASE_1_6_DIR)/tree.stamp:
	@echo "history: $(RELEASE_1_6_COMMIT) in $(RELEASE_1_6_DIR)"
	@rm -rf $(RELEASE_1_6_DIR)
	@mkdir -p $(RELEASE_1_6_DIR)
	git archive $(RELEASE_1_6_COMMIT) | tar -x -C $(RELEASE_1_6_DIR)
	@touch $@

release-1.6: $(RELEASE_1_6_DIR)/tree.stamp
	@echo "make -C $(RELEASE_1_6_DIR) THREADS=$(HISTORY_THREADS) final"
	@$(HISTORY_ENV) $(MAKE) -C $(RELEASE_1_6_DIR) THREADS=$(HISTORY_THREADS) final
	$(call release_check,release-1.6,$(RELEASE_1_6_DIR)/build/flow/main/final.def,flow/release_1_6_final.sha256)

# release 1.7 is this tree's own layout, held to its committed checksum.
# Without that file the target fails at once instead of after a layout
RELEASE_1_7_CHECKSUM := flow/release_1_7_final.sha256

.PHONY: release-1.7

release-1.7: $(if $(wildcard $(RELEASE_1_7_CHECKSUM)),final)
	@test -f $(RELEASE_1_7_CHECKSUM) || { echo "release-1.7 check: FAIL, no $(RELEASE_1_7_CHECKSUM)"; exit 1; }
	@mkdir -p build/history
	$(call release_check,release-1.7,$(FLOW_DIR)/final.def,$(RELEASE_1_7_CHECKSUM))

# the whole sign-off run of release 1.7 and the project's own checks on its
# layout, with the specification's floorplan tables and figure; the views
# come first, since sign-off holds the kept ones to them.
# SIGNOFF_ARGS=--record renews runs/signoff.csv
signoff: gds project-checks $(SIDELOBE_REPORT) floorplan-doc views
	signoff run signoff/fltx.toml $(SIGNOFF_ARGS)

include tools/tools.mk

# release 1.2 is the frozen sources of 1.1 with the patches of the change
# (eco/release_1_2) applied to a copy, which its verification, synthesis and
# sign-off read. The base layout is built from the frozen sources themselves
RELEASE_SRC := build/release_1_2
RELEASE_PATCHES := $(sort $(wildcard eco/release_1_2/*.patch))
RELEASE_RTL_FILES = $(RTL_FILES:%=$(RELEASE_SRC)/%)
FLOW_RUN ?= base

include flow/flow.mk
include scripts/checks.mk
include flow/views.mk

PYTHON ?= python3

# the tree of release 1.2, with its description for sign-off, whose bench
# runs read the tree's vectors
RELEASE_SOURCES := $(shell find rtl tb tests -type f -not -name '*.pyc')

$(RELEASE_SRC)/tree.stamp: $(RELEASE_SOURCES) $(RELEASE_PATCHES) design.json
	@echo "release 1.2 sources: $(RELEASE_SRC)"
	@rm -rf $(RELEASE_SRC)
	@mkdir -p $(RELEASE_SRC)
	@cp -r rtl tb tests $(RELEASE_SRC)/
	@for patch in $(RELEASE_PATCHES); do \
	  patch -s -p1 -d $(RELEASE_SRC) < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; done
	@$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["bench"]["data"] = [p + f for f in d["bench"]["data"]]; \
	  d["bench"]["plusargs"] = [a + " +cases=" + p + "tests/cases/bench/" for a in d["bench"]["plusargs"]]; \
	  print(json.dumps(d, indent=2))' design.json $(RELEASE_SRC) > $(RELEASE_SRC)/design.json
	@touch $@

$(RELEASE_RTL_FILES) $(RELEASE_SRC)/design.json: $(RELEASE_SRC)/tree.stamp ;

# the sources that verification reads: release 1.2's tree, or SRC=. for 1.1's
SRC ?= $(RELEASE_SRC)
SRC_NAME := $(if $(filter .,$(SRC)),release_1_1,release_1_2)
SRC_STAMP := $(if $(filter .,$(SRC)),,$(RELEASE_SRC)/tree.stamp)
SRC_DESIGN := $(if $(filter .,$(SRC)),$(DESIGN_JSON),$(RELEASE_SRC)/design.json)
VERIFY_BUILD := $(CURDIR)/build/verify/$(SRC_NAME)

UNIT_BUILD := $(VERIFY_BUILD)/unit
UNIT_BENCHES := fltx_cc_solver_tb fltx_ifft64_tb fltx_cp_window_tb fltx_encoder_chain_tb fltx_ingress_tb \
  fltx_ingress_late_tb $(if $(filter release_1_2,$(SRC_NAME)),fltx_ingress_short_tb) fltx_regs_tb
UNIT_TOP_fltx_ingress_late_tb := fltx_ingress_tb
UNIT_TOP_fltx_ingress_short_tb := fltx_ingress_tb
UNIT_STARTS := zeros,ones,seed1,seed2,seed3
UNIT_FLAGS = $(VERILATOR_FLAGS) --x-initial unique --x-assign unique
VERILATOR_FLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS)

.PHONY: all cases unit bench ci signoff

all: place placed-reports

# vectors from the reference model
cases:
	$(PYTHON) model/gen_unit_cases.py --out tests/cases/unit
	$(PYTHON) tests/cases/gen_bench_cases.py --out tests/cases/bench

# unit benches in Verilator, each from zeros, ones and three random start
# states; a run passes on a zero exit and its own pass line
unit_top = $(or $(UNIT_TOP_$*),$*)

unit: $(UNIT_BENCHES:%=$(UNIT_BUILD)/%.pass)

$(UNIT_BUILD)/%.pass: $(SRC_STAMP) tests/unit/%.f $(wildcard tests/unit/*.sv) tests/unit/run_starts.py $(RTL_FILES)
	@mkdir -p $(UNIT_BUILD)/$*
	@echo 'bind $(unit_top) fltx_start_probe start_probe();' > $(UNIT_BUILD)/$*/start_probe.sv
	cd $(SRC) && verilator $(UNIT_FLAGS) -f tests/unit/$*.f tests/unit/fltx_start_probe.sv $(UNIT_BUILD)/$*/start_probe.sv \
	  --top-module $(unit_top) -Mdir $(UNIT_BUILD)/$* -o sim > $(UNIT_BUILD)/$*.build.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/$*.build.log; exit 1; }
	cd $(SRC) && $(PYTHON) tests/unit/run_starts.py --sim $(UNIT_BUILD)/$*/sim --logs $(UNIT_BUILD)/$* --run $* \
	  --starts $(UNIT_STARTS) --pass-line 'PASS|[^0-9]0 failed' --jobs $(THREADS)
	@touch $@

# the ingress bench with resets from the specified minimum of four edges up
# to 14 cycles and in pairs, with every check on, then pulses below the
# minimum judged on the fifo's own rules. The error limit is raised so that
# every failing pulse is counted; make unit runs the same bench without it.
# The 1.1 fifo breaks its pointer rules for pulses shorter than its handshake
SHORT_RESETS_BUILD := $(VERIFY_BUILD)/short_resets

.PHONY: short-resets

short-resets: $(SRC_STAMP) tests/unit/fltx_ingress_short_tb.f tests/unit/fltx_ingress_tb.sv tests/unit/run_starts.py \
    $(RTL_FILES)
	@mkdir -p $(SHORT_RESETS_BUILD)
	@echo 'bind fltx_ingress_tb fltx_start_probe start_probe();' > $(SHORT_RESETS_BUILD)/start_probe.sv
	cd $(SRC) && verilator $(UNIT_FLAGS) -f tests/unit/fltx_ingress_short_tb.f tests/unit/fltx_start_probe.sv \
	  $(SHORT_RESETS_BUILD)/start_probe.sv --top-module fltx_ingress_tb -Mdir $(SHORT_RESETS_BUILD)/obj -o sim \
	  > $(SHORT_RESETS_BUILD)/build.log 2>&1 || { tail -20 $(SHORT_RESETS_BUILD)/build.log; exit 1; }
	cd $(SRC) && $(PYTHON) tests/unit/run_starts.py --sim $(SHORT_RESETS_BUILD)/obj/sim --logs $(SHORT_RESETS_BUILD) \
	  --run 'short=+verilator+error+limit+1000000' --starts $(UNIT_STARTS) --jobs $(THREADS)

# the top-level bench in Verilator with sign-off's runs and clock period, from
# all ones and three random start states
BENCH_STARTS_BUILD := $(VERIFY_BUILD)/bench_starts
BENCH_STARTS := ones,seed1,seed2,seed3

.PHONY: bench-starts handshake-mutants mutant-proof

bench-starts: $(SRC_STAMP) $(RTL_FILES) tb/fltx_tb.sv tests/unit/fltx_start_probe.sv tests/unit/run_starts.py
	@mkdir -p $(BENCH_STARTS_BUILD)
	@echo 'bind fltx_tb fltx_start_probe start_probe();' > $(BENCH_STARTS_BUILD)/start_probe.sv
	cd $(SRC) && verilator $(UNIT_FLAGS) $(wildcard tb/models/*.sv) $(RTL_FILES) tb/fltx_tb.sv \
	  tests/unit/fltx_start_probe.sv $(BENCH_STARTS_BUILD)/start_probe.sv --top-module fltx_tb \
	  -Mdir $(BENCH_STARTS_BUILD)/obj -o sim > $(BENCH_STARTS_BUILD)/build.log 2>&1 \
	  || { tail -20 $(BENCH_STARTS_BUILD)/build.log; exit 1; }
	cd $(SRC) && $(PYTHON) tests/unit/run_starts.py --sim $(BENCH_STARTS_BUILD)/obj/sim --logs $(BENCH_STARTS_BUILD) \
	  --design $(CURDIR)/$(DESIGN_JSON) --starts $(BENCH_STARTS) --jobs $(THREADS)

# the top-level bench with the late-synchronizer model (each
# synchronizer may resolve a cycle late, each crossing bit arrive up to 740 ps
# late), from three random start states, which also draw the late cycles
BENCH_LATE_BUILD := $(VERIFY_BUILD)/bench_late
BENCH_LATE_STARTS := seed1,seed2,seed3

.PHONY: bench-late

bench-late: $(SRC_STAMP) $(RTL_FILES) tb/fltx_tb.sv tests/unit/fltx_start_probe.sv tests/unit/run_starts.py
	@mkdir -p $(BENCH_LATE_BUILD)
	@echo 'bind fltx_tb fltx_start_probe start_probe();' > $(BENCH_LATE_BUILD)/start_probe.sv
	cd $(SRC) && verilator $(UNIT_FLAGS) +define+FLTX_SYNC_LATE $(wildcard tb/models/*.sv) $(RTL_FILES) tb/fltx_tb.sv \
	  tests/unit/fltx_start_probe.sv $(BENCH_LATE_BUILD)/start_probe.sv --top-module fltx_tb \
	  -Mdir $(BENCH_LATE_BUILD)/obj -o sim > $(BENCH_LATE_BUILD)/build.log 2>&1 \
	  || { tail -20 $(BENCH_LATE_BUILD)/build.log; exit 1; }
	cd $(SRC) && $(PYTHON) tests/unit/run_starts.py --sim $(BENCH_LATE_BUILD)/obj/sim --logs $(BENCH_LATE_BUILD) \
	  --design $(CURDIR)/$(DESIGN_JSON) --starts $(BENCH_LATE_STARTS) --jobs $(THREADS)

# mutants of the payload FIFO's stop and clear handshake and of its reset
# hold, each of which the late-synchronizer or the short-reset ingress bench
# must catch, or else list with its reason in tests/cases/mutants/survivors.txt
HANDSHAKE_BUILD := $(VERIFY_BUILD)/handshake_mutants

handshake-mutants: $(SRC_STAMP)
	cd $(SRC) && THREADS=$(THREADS) sh tests/unit/handshake_mutants.sh $(HANDSHAKE_BUILD) \
	  $$(ls tests/cases/mutants/*.patch)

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

# the top-level bench of release 1.2 as the sign-off command runs it, with
# coverage and mutants
bench: $(RELEASE_SRC)/tree.stamp
	signoff run signoff/fltx.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# sign-off's logic checks on the change: equivalence with the changed RTL's
# synthesis and with the changed RTL, crossings, and the frozen check
# against the base
.PHONY: change-logic
change-logic: $(CHANGE_DIR)/final.odb $(CHANGE_SYNTH_DIR)/1_synth.v $(RELEASE_SRC)/tree.stamp
	signoff run signoff/fltx.toml --only equiv,rtl,crossings,frozen --out build/signoff/change_logic

# what every landing runs: release 1.2's bench with coverage and mutants,
# its unit benches (the short resets included), bench from random starts and
# bench with the late-synchronizer model,
# the handshake mutants and the mutant proof; the base at full size through
# its final layout with the floorplan and scan check, early sign-off,
# equivalence of its synthesized and routed netlists to the frozen RTL and
# its checksum against release 1.1; the metal-only change on it, sign-off's
# logic checks on it, and on it the spare check and the scan shift through
# every chain
ci: bench unit bench-starts bench-late handshake-mutants mutant-proof route placed-reports floorplan-check early \
  synth-equivalence final-equivalence base-check metal-change change-logic spare-check scan-shift

# release 1.1: the base layout, built from the frozen sources, and its
# checksum
.PHONY: release-1.1
release-1.1: gds base-check

# the whole sign-off run of release 1.2 and the project's own checks on its
# layout; the views come first, since sign-off holds the kept ones to them.
# SIGNOFF_ARGS=--record renews runs/signoff.csv
signoff: base-check metal-change project-checks views
	signoff run signoff/fltx.toml $(SIGNOFF_ARGS)

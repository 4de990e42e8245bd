include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include flow/views.mk

PYTHON ?= python3
UNIT_BUILD := build/unit
UNIT_BENCHES := fltx_cc_solver_tb fltx_ifft64_tb fltx_cp_window_tb fltx_encoder_chain_tb fltx_ingress_tb fltx_regs_tb
VERILATOR_FLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS)

.PHONY: all cases unit bench ci signoff

all: place placed-reports

# vectors from the reference model
cases:
	$(PYTHON) model/gen_unit_cases.py --out tests/cases/unit
	$(PYTHON) tests/cases/gen_bench_cases.py --out tests/cases/bench

# unit benches, each in Verilator; a bench passes on a zero exit and its own pass line
unit: $(UNIT_BENCHES:%=$(UNIT_BUILD)/%.pass)

$(UNIT_BUILD)/%.pass: tests/unit/%.sv tests/unit/%.f $(RTL_FILES)
	@mkdir -p $(UNIT_BUILD)/$*
	verilator $(VERILATOR_FLAGS) -f tests/unit/$*.f --top-module $* -Mdir $(UNIT_BUILD)/$* -o sim > $(UNIT_BUILD)/$*.build.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/$*.build.log; exit 1; }
	$(UNIT_BUILD)/$*/sim > $(UNIT_BUILD)/$*.log 2>&1 || { tail -20 $(UNIT_BUILD)/$*.log; exit 1; }
	@tail -3 $(UNIT_BUILD)/$*.log
	@grep -qE 'PASS|[^0-9]0 failed' $(UNIT_BUILD)/$*.log
	@! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(UNIT_BUILD)/$*.log
	@touch $@

# the top-level bench as the sign-off command runs it, with coverage and mutants
bench:
	signoff run signoff/fltx.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# what every landing runs: the bench with coverage and mutants, the unit
# benches, the flow at full size through detailed routing, the floorplan and
# scan check, early sign-off, and equivalence of the last netlist to the RTL
ci: bench unit route placed-reports floorplan-check early synth-equivalence final-equivalence

# the whole sign-off run and the project's own checks on the final layout;
# the views come first, since sign-off holds the kept ones to them
signoff: gds project-checks views
	signoff run signoff/fltx.toml

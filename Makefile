# Moorcroft-DFE

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/moorcroft_dfe.toml
JOBS ?= 8

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/clock.mk
include scripts/views.mk
include scripts/power.mk
include scripts/convergence.mk
include scripts/fill_timing.mk
include tools/patch.mk
include eco/step_floor/step_floor.mk

.PHONY: all cases model-test bench signoff-ci early ci signoff signoff-record release release-1.0 release-1.0-checks \
	results clean

all: place

# Stimulus and expected results
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# Bench in Verilator, every run
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS = $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RTL_SOURCES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")

build/bench/obj/tb: $(RTL_SOURCES) tb/tb.sv
	@mkdir -p build/bench
	verilator --binary --timing -Wno-fatal -Wno-ASSIGNIN -DFUNCTIONAL --top-module tb -Irtl \
		$(BENCH_MODELS) $(RTL_SOURCES) tb/tb.sv --Mdir build/bench/obj -o tb -j $(THREADS) > build/bench/build.log

bench: build/bench/obj/tb
	@for run in $(BENCH_RUNS); do \
		echo "bench: $$run"; \
		build/bench/obj/tb +test=$$run +period_ns=7.299 > build/bench/$$run.log 2>&1; \
		grep -v "^- " build/bench/$$run.log | tail -1 | grep -qx "BENCH PASS" || { echo "bench: $$run failed, see build/bench/$$run.log"; exit 1; }; \
	done
	@echo "bench: every run passed"

# Sign-off checks that CI runs
signoff-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci -j $(JOBS)

# The ECO 1 layout built on release 1.0's final layout (release 1.1) with its whole sign-off, the
# project's own checks, the hand-off views, the power report and the timing with fill on it, then
# the whole sign-off of release 1.0 on its final layout. Every step runs, and the list of failures closes
# the output. SIGNOFF_FLAGS=--record writes both runs' figures to runs/signoff.csv.
SIGNOFF_DIR = build/signoff
SIGNOFF_LOG = build/signoff.log
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS = check-routed clock-tree scan-sim bist-netlist bist-mutants xcheck current-density \
	worst-paths views views-check power-report fill-timing
# The timing with fill compares with the whole sign-off run
FILL_BARE_DIR = $(SIGNOFF_DIR)

signoff: $(FLOW_DIR)/final.gds
	@failed=""; \
	echo "signoff: release 1.1, ECO 1 on the release 1.0 layout"; \
	$(MAKE) --no-print-directory step-floor-signoff || failed=" sign-off-1.1"; \
	$(MAKE) --no-print-directory step-floor-checks || failed="$$failed own-checks-1.1"; \
	echo "signoff: release 1.0"; \
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_DIR) -j $(JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOG); \
	grep -q "^SIGNOFF PASS" $(SIGNOFF_LOG) || failed="$$failed sign-off-1.0"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS, SIGNOFF PASS on releases 1.0 and 1.1 and $(words $(STEP_FLOOR_CHECKS)) own checks on release 1.1"

# The project's own checks on the release 1.0 layout
release-1.0-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
		echo "release-1.0-checks: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release-1.0-checks: FAIL in$$failed"; exit 1; fi

signoff-record:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record

# The release bars on release 1.1, and on release 1.0, each in a folder of its own
release: step-floor-release

release-1.0:
	$(SIGNOFF) run $(CONFIG) --release --out build/signoff_release -j $(JOBS) 2>&1 | tee build/release.log
	@grep -q "^SIGNOFF PASS" build/release.log

# Every result from the committed files: layout, GDS, pictures, pad map, sign-off with the checks and
# views, and the results outside it. Run it with -k, so that a failing step leaves the others to run.
results: route gds picture step-floor-picture doc/pad_map.rst signoff clock-tree-test board-timing convergence \
	step-floor-convergence

early: $(FLOW_DIR)/place.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/place.def --out build/signoff_early -j $(JOBS)

# The test command: every step runs, and the count of passed and failed steps closes the output
CI_STEPS = model-test signoff-ci step-floor-ci step-floor-cases place check-floorplan equivalence early xcheck xcheck-plant \
	bist-netlist bist-mutants current-density-test

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/*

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
include scripts/releases.mk
include scripts/decap.mk
include scripts/extra_rules.mk

.PHONY: all cases model-test bench signoff-ci early ci signoff signoff-checks signoff-record release results clean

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

# Release 1.2 from synthesis to GDS, its whole sign-off, and then the project's own checks on the
# signed-off layout, each in a make call of its own. Every step runs, and the list of failures closes
# the output. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_DIR = build/signoff
SIGNOFF_LOG = build/signoff.log
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS = check-routed ring-check ring-check-test clock-tree clock-tree-test droop droop-test scan-sim bist-netlist bist-mutants xcheck \
	current-density worst-paths views views-check power-report fill-timing
# The checks read sign-off's extraction, and the timing with fill compares with the whole run
SIGNOFF_CHECK_VARIABLES = CLOCK_TREE_SPEF=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef POWER_RUN=$(POWER_RUN)
FILL_BARE_DIR = $(SIGNOFF_DIR)
SIGNOFF_OLD = $(foreach file,final.odb final.def final.v final.gds place.def place.v,-o $(FLOW_DIR)/$(file))

signoff: $(FLOW_DIR)/final.gds
	@failed=""; \
	echo "signoff: release 1.2"; \
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_DIR) -j $(JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOG); \
	grep -q "^SIGNOFF PASS" $(SIGNOFF_LOG) || failed=" sign-off"; \
	$(MAKE) --no-print-directory signoff-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS, SIGNOFF PASS on release 1.2 and $(words $(SIGNOFF_CHECKS)) own checks"

# The project's own checks on the signed-off layout, which is taken as it stands (-o)
signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
		echo "signoff-checks: $$check"; \
		$(MAKE) --no-print-directory $(SIGNOFF_OLD) $$check $(SIGNOFF_CHECK_VARIABLES) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-checks: PASS, $(words $(SIGNOFF_CHECKS)) checks"

signoff-record:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record

# The release bars on release 1.2
release:
	$(SIGNOFF) run $(CONFIG) --release --out build/signoff_release -j $(JOBS) 2>&1 | tee build/release.log
	@grep -q "^SIGNOFF PASS" build/release.log

# Every result from the committed files: layout, GDS, pictures, pad map, sign-off with the checks and
# views, and the results outside it. Run it with -k, so that a failing step leaves the others to run.
results: route gds picture picture-routed doc/pad_map.rst signoff board-timing convergence release-1.1-rebuild

early: $(FLOW_DIR)/place.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/place.def --out build/signoff_early -j $(JOBS)

# The test command: every step runs, and the count of passed and failed steps closes the output
CI_STEPS = model-test signoff-ci place check-floorplan equivalence early xcheck xcheck-plant bist-netlist bist-mutants \
	current-density-test decap-cells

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

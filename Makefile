# Moorcroft-DFE

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

# Level: release 1.2 at 128 feedback taps, or the derivative at 192 (make FB_TAPS=192 ...) in a
# build folder of its own
FB_TAPS ?= 128
ifeq ($(FB_TAPS),128)
LEVEL = moorcroft_dfe
BUILD = build
DESIGN_JSON = design.json
DOC_SUFFIX =
else
LEVEL = moorcroft_dfe_$(FB_TAPS)
BUILD = build/$(FB_TAPS)
DESIGN_JSON = designs/$(LEVEL).json
DOC_SUFFIX = _$(FB_TAPS)
endif
CONFIG = signoff/$(LEVEL).toml
export FB_TAPS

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
include scripts/blackbox_drc.mk
include scripts/sram_power.mk

.PHONY: all cases model-test bench signoff-ci early ci signoff signoff-checks signoff-record release results clean

all: place

# Stimulus and expected results, in tests/cases at 128 taps and tests/cases_TAPS otherwise
CASES_DIR = tests/cases$(if $(filter 128,$(FB_TAPS)),,_$(FB_TAPS))

cases:
	$(PYTHON) model/gen_cases.py --taps $(FB_TAPS) --out $(CASES_DIR)

model-test:
	$(PYTHON) model/test_model.py --taps $(FB_TAPS) --cases $(CASES_DIR)

# Bench in Verilator, every run
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS = $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RTL_SOURCES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")

$(BUILD)/bench/obj/tb: $(RTL_SOURCES) tb/tb.sv
	@mkdir -p $(BUILD)/bench
	verilator --binary --timing -Wno-fatal -Wno-ASSIGNIN -DFUNCTIONAL -DDFE_FB_TAPS=$(FB_TAPS) --top-module tb -Irtl \
		$(BENCH_MODELS) $(RTL_SOURCES) tb/tb.sv --Mdir $(BUILD)/bench/obj -o tb -j $(THREADS) > $(BUILD)/bench/build.log

bench: $(BUILD)/bench/obj/tb
	@for run in $(BENCH_RUNS); do \
		log=$(BUILD)/bench/$${run//\//_}.log; \
		echo "bench: $$run"; \
		$(BUILD)/bench/obj/tb $${run//,/ } +period_ns=7.299 > $$log 2>&1; \
		grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS" || { echo "bench: $$run failed, see $$log"; exit 1; }; \
	done
	@echo "bench: every run passed"

# Sign-off checks that CI runs
signoff-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci -j $(JOBS)

# One level from synthesis to GDS, its whole sign-off, and then the project's own checks on the
# signed-off layout, each in a make call of its own. Every step runs, and the list of failures closes
# the output. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_LOG = $(BUILD)/signoff.log
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS = check-routed ring-check ring-check-test clock-tree clock-tree-test droop droop-test scan-sim bist-netlist bist-mutants xcheck \
	current-density worst-paths views views-check power-report fill-timing sram-access-power blackbox-drc blackbox-drc-test
# The checks read sign-off's extraction, and the timing with fill compares with the whole run
SIGNOFF_CHECK_VARIABLES = CLOCK_TREE_SPEF=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef POWER_RUN=$(POWER_RUN)
FILL_BARE_DIR = $(SIGNOFF_DIR)
SIGNOFF_OLD = $(foreach file,final.odb final.def final.v final.gds place.def place.v,-o $(FLOW_DIR)/$(file))
LEVELS = 128 192

.PHONY: signoff-level signoff-run layouts print-signoff-log

# The sign-off run stands on a line of its own, because make runs a line that calls $(MAKE) even with -n
signoff-run: $(FLOW_DIR)/final.gds
	@echo "signoff: $(LEVEL)"
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_DIR) -j $(JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOG)

signoff-level: signoff-run
	@failed=""; \
	grep -q "^SIGNOFF PASS" $(SIGNOFF_LOG) || failed=" sign-off"; \
	$(MAKE) --no-print-directory signoff-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS, SIGNOFF PASS on $(LEVEL) and $(words $(SIGNOFF_CHECKS)) own checks"

# Both levels' layouts, side by side in folders of their own
layouts:
	@mkdir -p build
	@for taps in $(LEVELS); do \
		echo "layouts: FB_TAPS=$$taps, log in build/layout_$$taps.log"; \
		$(MAKE) --no-print-directory FB_TAPS=$$taps gds > build/layout_$$taps.log 2>&1 & \
	done; \
	failed=""; \
	for taps in $(LEVELS); do wait -n || failed="$$failed one"; done; \
	for taps in $(LEVELS); do tail -n 3 build/layout_$$taps.log; done; \
	test -z "$$failed"

# Both levels of the mainline: the layouts side by side, then each level's whole sign-off in turn,
# since one whole run takes the machine. A level's own checks run beside the next level's whole run.
signoff: layouts
	@failed=""; \
	for taps in $(LEVELS); do \
		$(MAKE) --no-print-directory FB_TAPS=$$taps signoff-run; \
		grep -q "^SIGNOFF PASS" $$($(MAKE) --no-print-directory -s FB_TAPS=$$taps print-signoff-log) || failed="$$failed sign-off-$$taps"; \
		wait; \
		( $(MAKE) --no-print-directory FB_TAPS=$$taps signoff-checks > build/signoff_checks_$$taps.log 2>&1; \
			echo $$? > build/signoff_checks_$$taps.status ) & \
	done; \
	wait; \
	for taps in $(LEVELS); do \
		cat build/signoff_checks_$$taps.log; \
		test "$$(cat build/signoff_checks_$$taps.status)" = 0 || failed="$$failed own-checks-$$taps"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS, SIGNOFF PASS and every own check at both levels"

print-signoff-log:
	@echo $(SIGNOFF_LOG)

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

# The release bars on the level that FB_TAPS selects, release 2.0 with FB_TAPS=192
release:
	$(SIGNOFF) run $(CONFIG) --release --out $(BUILD)/signoff_release -j $(JOBS) 2>&1 | tee $(BUILD)/release.log
	@grep -q "^SIGNOFF PASS" $(BUILD)/release.log

# Every result from the committed files: layout, GDS, pictures, pad map, sign-off with the checks and
# views, and the results outside it. Run it with -k, so that a failing step leaves the others to run.
results: route gds picture picture-routed doc/pad_map.rst signoff-level board-timing convergence release-1.1-rebuild \
	release-1.2-rebuild
	$(MAKE) decap-budget
	$(MAKE) -k FB_TAPS=192 results-192

# The derivative's results, with its decap budget and power figures drawn from its own sign-off run
.PHONY: results-192
results-192: route gds picture picture-routed doc/pad_map$(DOC_SUFFIX).rst signoff-level convergence
	$(MAKE) decap-budget

early: $(FLOW_DIR)/place.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff_early -j $(JOBS)

# The test command: every step runs, and the count of passed and failed steps closes the output. The
# two levels build in folders of their own, so their steps run side by side, each level's log is
# printed whole once both are done, and the threads are shared between them.
CI_STEPS = model-test signoff-ci place check-floorplan equivalence early xcheck xcheck-plant bist-netlist bist-mutants \
	current-density-test decap-cells sram-access-test
# Steps of the derivative at 192 taps, each run as make FB_TAPS=192 STEP
CI_STEPS_192 = model-test signoff-ci place check-floorplan equivalence early sram-access-test
CI_DIR = build/ci
CI_JOBS = 7

.PHONY: ci-level
ci:
	@mkdir -p $(CI_DIR)
	@echo "ci: $(words $(CI_STEPS)) steps at 128 taps and $(words $(CI_STEPS_192)) at 192 taps, side by side"
	@$(MAKE) --no-print-directory ci-level CI_LEVEL_STEPS="$(CI_STEPS)" JOBS=$(CI_JOBS) > $(CI_DIR)/level_128.log 2>&1 & \
	first=$$!; \
	$(MAKE) --no-print-directory FB_TAPS=192 ci-level CI_LEVEL_STEPS="$(CI_STEPS_192)" JOBS=$(CI_JOBS) \
		> $(CI_DIR)/level_192.log 2>&1 & \
	second=$$!; \
	wait $$first; first_status=$$?; \
	wait $$second; second_status=$$?; \
	cat $(CI_DIR)/level_128.log $(CI_DIR)/level_192.log; \
	grep -h "^ci: .* passed, " $(CI_DIR)/level_128.log $(CI_DIR)/level_192.log; \
	test $$first_status -eq 0 && test $$second_status -eq 0

# Every step of one level
ci-level:
	@passed=0; failed=0; \
	for step in $(CI_LEVEL_STEPS); do \
		echo "ci: $(FB_TAPS) taps, $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: $(FB_TAPS) taps, $$step failed"; fi; \
	done; \
	echo "ci: $(FB_TAPS) taps, $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/*

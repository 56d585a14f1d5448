# Timing cost of the metal fill

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG ?= signoff/moorcroft_dfe.toml
FLOW_DIR ?= $(BUILD)/flow
FILL_TIMING_DIR ?= $(BUILD)/fill_timing
FILL_GDS ?= $(FLOW_DIR)/final.gds

# Sign-off reads its DEF as <flow folder>/<layout>.def, so both layouts are named relative to that folder
FILL_DEF = $(FILL_TIMING_DIR)/final_fill.def
FILL_LAYOUT = $(shell realpath -m --relative-to=$(BUILD)/flow $(FILL_TIMING_DIR))/final_fill
FILL_BARE_LAYOUT = $(shell realpath -m --relative-to=$(BUILD)/flow $(FLOW_DIR))/final

# Run sign-off's extraction and timing alone on one layout into a folder. A failing timing check
# still leaves its report to be compared, so only a run without report.json stops here.
fill_signoff = rm -f $(2)/report.json; \
	$(SIGNOFF) run $(CONFIG) --only parasitics,timing -D layout=$(1) --out $(2) -j $(THREADS) > $(2).log 2>&1; \
	echo "$$?" > $(2).status; tail -n +2 $(2).log | grep -E '^(PASS|FAIL|SIGNOFF)'; \
	test -f $(2)/report.json || { tail -5 $(2).log; echo "fill-timing: no report from $(2)"; exit 1; }

# The run without fill, or a whole sign-off run of the same layout (FILL_BARE_DIR=build/signoff), which
# then stands in for it and is not repeated
FILL_BARE_DIR ?= $(FILL_TIMING_DIR)/bare

.PHONY: fill-timing

fill-timing:
	@mkdir -p $(FILL_TIMING_DIR)
	@test -f $(FLOW_DIR)/final.def || { echo "fill-timing: no $(FLOW_DIR)/final.def"; exit 1; }
	@echo "fill-timing: fill of $(FILL_GDS) into $(FILL_DEF)"
	@rm -f $(FILL_DEF)
	@$(PYTHON) scripts/fill_def.py $(FILL_GDS) $(FLOW_DIR)/final.def $(FILL_DEF)
	@if [ "$(FILL_BARE_DIR)" = "$(FILL_TIMING_DIR)/bare" ]; then \
		echo "fill-timing: extraction and timing without fill"; \
		$(call fill_signoff,$(FILL_BARE_LAYOUT),$(FILL_TIMING_DIR)/bare); \
	else \
		test -f $(FILL_BARE_DIR)/report.json || { echo "fill-timing: no report.json in $(FILL_BARE_DIR)"; exit 1; }; \
		echo "fill-timing: without fill from $(FILL_BARE_DIR)"; \
		$(PYTHON) -c "import json, sys; sys.exit(json.load(open('$(FILL_BARE_DIR)/report.json'))['verdict'] != 'PASS')"; \
			echo "$$?" > $(FILL_TIMING_DIR)/bare.status; \
	fi
	@echo "fill-timing: extraction and timing with fill (layout=$(FILL_LAYOUT))"
	@$(call fill_signoff,$(FILL_LAYOUT),$(FILL_TIMING_DIR)/filled)
	@grep -q "$(notdir $(FILL_DEF))" $(FILL_TIMING_DIR)/filled/layout/export.tcl || \
		{ echo "fill-timing: the run with fill did not read $(FILL_DEF)"; exit 1; }
	@echo "fill-timing: net capacitance at the slow corner"
	@$(PYTHON) scripts/fill_compare.py capacitance $(FILL_BARE_DIR)/parasitics/slow_1p08V_125C.spef \
		$(FILL_TIMING_DIR)/filled/parasitics/slow_1p08V_125C.spef
	@echo "fill-timing: worst paths"
	@$(PYTHON) scripts/fill_compare.py paths $(FILL_BARE_DIR) $(FILL_TIMING_DIR)/filled
	@echo "fill-timing: slack per mode and corner in ns"
	@$(PYTHON) scripts/fill_compare.py slack $(FILL_BARE_DIR)/report.json $(FILL_TIMING_DIR)/filled/report.json
	@test "$$(cat $(FILL_TIMING_DIR)/bare.status)" = 0 || { echo "fill-timing: the run without fill failed a check"; exit 1; }
	@test "$$(cat $(FILL_TIMING_DIR)/filled.status)" = 0 || { echo "fill-timing: the run with fill failed a check"; exit 1; }
	@echo "fill-timing: done"

# Hand-off views of the die

PYTHON ?= python3
FLOW_DIR ?= $(BUILD)/flow
VIEWS_DIR ?= $(BUILD)/views
VIEWS_TEST_DIR ?= $(BUILD)/views_test
# Sign-off's extraction of the final layout, one SPEF for each corner
VIEWS_SPEF_DIR ?= $(BUILD)/signoff/parasitics
VIEWS_TOP = moorcroft_dfe
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift bist
VIEWS_TCL = flow/settings.tcl flow/hooks.tcl $(PNR_HOOKS) scripts/views_setup.tcl
VIEWS_SCAN_LIST = $(FLOW_DIR)/reports/scan_chains.txt

VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/$(VIEWS_TOP)_$(mode).sdc)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/$(VIEWS_TOP)_$(corner).lib)
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/$(VIEWS_TOP)_$(corner).spef)
VIEWS_FILES = $(VIEWS_DIR)/$(VIEWS_TOP).gds $(VIEWS_DIR)/$(VIEWS_TOP).lef $(VIEWS_DIR)/$(VIEWS_TOP).v \
	$(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_DIR)/scan_chains.txt

.PHONY: views views-check views-check-test scan-description board-timing views-inputs-changed

views: $(VIEWS_FILES)
	@cd $(VIEWS_DIR) && sha256sum $(patsubst $(VIEWS_DIR)/%,%,$(VIEWS_FILES)) > SHA256SUMS
	@echo "views: $(words $(VIEWS_FILES)) views in $(VIEWS_DIR), sums in $(VIEWS_DIR)/SHA256SUMS"

# Copy a file only when its content differs, so that the views behind it follow new content alone.
# The flow's own files are never prerequisites here, since make would then rebuild the layout.
define views_copy
	@mkdir -p $(@D)
	@test -f $(1) || { echo "views: no $(1)"; exit 1; }
	@cmp -s $(1) $@ || { cp $(1) $@ && echo "views: $@ from $(1)"; }
endef

views-inputs-changed:

# Layout, netlist and extraction as the flow and sign-off left them
$(VIEWS_DIR)/$(VIEWS_TOP).gds: views-inputs-changed
	$(call views_copy,$(FLOW_DIR)/final.gds)

$(VIEWS_DIR)/$(VIEWS_TOP).v: views-inputs-changed
	$(call views_copy,$(FLOW_DIR)/final.v)

$(VIEWS_DIR)/spef/$(VIEWS_TOP)_%.spef: views-inputs-changed
	$(call views_copy,$(VIEWS_SPEF_DIR)/$*.spef)

# Abstract with its pins on the bond pads, and each mode's constraints written flat, rebuilt when the
# content of the final database, the constraints or the scripts changes
VIEWS_DIE_INPUTS = $(FLOW_DIR)/final.odb $(wildcard constraints/*.sdc) $(VIEWS_TCL) scripts/views_die.tcl

$(VIEWS_DIR)/work/die.sum: views-inputs-changed
	@mkdir -p $(@D)
	@test -f $(FLOW_DIR)/final.odb || { echo "views: no $(FLOW_DIR)/final.odb"; exit 1; }
	@sha256sum $(VIEWS_DIE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/$(VIEWS_TOP).lef $(VIEWS_SDC) &: $(VIEWS_DIR)/work/die.sum
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: abstract and constraints from $(FLOW_DIR)/final.odb"
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(FLOW_DIR)/final.odb \
		$(PNR_RUN) $(VIEWS_DIR)/logs/die.log scripts/views_die.tcl > /dev/null 2>&1 || { \
		tail -12 $(VIEWS_DIR)/logs/die.log; exit 1; }
	@grep '^views: ' $(VIEWS_DIR)/logs/die.log

# Timing model of each corner in a session of its own. With several corners loaded, the fast model
# took the slow corner's clock-to-output, which hides hold misses at the board.
$(VIEWS_DIR)/lib/$(VIEWS_TOP)_%.lib: $(VIEWS_DIR)/$(VIEWS_TOP).v $(VIEWS_DIR)/spef/$(VIEWS_TOP)_%.spef \
		$(VIEWS_DIR)/sdc/$(VIEWS_TOP)_func.sdc $(VIEWS_TCL) scripts/views_model.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: timing model at $*"
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* VIEWS_NETLIST=$(VIEWS_DIR)/$(VIEWS_TOP).v \
		VIEWS_SPEF=$(VIEWS_DIR)/spef/$(VIEWS_TOP)_$*.spef \
		$(PNR_RUN) $(VIEWS_DIR)/logs/model_$*.log scripts/views_model.tcl > /dev/null 2>&1 || { \
		tail -12 $(VIEWS_DIR)/logs/model_$*.log; exit 1; }
	@grep '^views: ' $(VIEWS_DIR)/logs/model_$*.log

# Scan chains traced in the final netlist and held to the stitching step's list
$(VIEWS_DIR)/scan_chains.txt: $(VIEWS_DIR)/$(VIEWS_TOP).v $(VIEWS_SCAN_LIST) scripts/scan_description.py scripts/scan_chains.py
	$(PYTHON) scripts/scan_description.py $(VIEWS_DIR)/$(VIEWS_TOP).v $(VIEWS_SCAN_LIST) --output $@

scan-description: $(VIEWS_DIR)/scan_chains.txt

# Board timing table from the three models
doc/board_timing$(DOC_SUFFIX).rst: $(VIEWS_LIBERTY) scripts/board_timing.py
	$(PYTHON) scripts/board_timing.py --slow $(word 1,$(VIEWS_LIBERTY)) --typ $(word 2,$(VIEWS_LIBERTY)) \
		--fast $(word 3,$(VIEWS_LIBERTY)) --output $@

board-timing: doc/board_timing$(DOC_SUFFIX).rst

# Read every view back once. Each step of the layout tool prints its verdicts; a step that stops
# before them, or whose constraints name an object that the netlist lacks, fails.
VIEWS_CHECK_STEPS = abstract netlist $(addprefix sdc_,$(VIEWS_MODES)) $(addprefix corner_,$(VIEWS_CORNERS))

views-check:
	@rm -rf $(VIEWS_DIR)/check && mkdir -p $(VIEWS_DIR)/check
	@for step in $(VIEWS_CHECK_STEPS); do \
		log=$(VIEWS_DIR)/check/$$step.log; \
		VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(FLOW_DIR)/final.odb VIEWS_CHECK_STEP=$$step \
			$(PNR_RUN) $$log scripts/views_check.tcl > /dev/null 2>&1; status=$$?; \
		verdicts=$$(grep '^views-check: ' $$log); \
		if grep -qE '$(PNR_SDC_MISSES)' $$log; then \
			grep -E '$(PNR_SDC_MISSES)' $$log | head -3 | sed 's/^/views-check: problem: /'; \
			verdicts=$$(sed 's/ PASS,/ FAIL, names objects that the netlist lacks,/' <<< "$$verdicts"); \
		fi; \
		[ -z "$$verdicts" ] || echo "$$verdicts"; \
		if [ $$status -ne 0 ] && ! grep -q ' FAIL,' <<< "$$verdicts"; then \
			echo "views-check: $$step FAIL, stopped: $$(grep -m1 -E '^(\[ERROR|Error)' $$log)"; \
		fi; \
	done | tee $(VIEWS_DIR)/check/verdicts.txt
	@$(PYTHON) scripts/views_gds.py $(VIEWS_DIR)/$(VIEWS_TOP).gds $(VIEWS_DIR)/$(VIEWS_TOP).lef \
		| tee -a $(VIEWS_DIR)/check/verdicts.txt
	@if $(PYTHON) scripts/scan_description.py $(VIEWS_DIR)/$(VIEWS_TOP).v $(VIEWS_SCAN_LIST) \
			--output $(VIEWS_DIR)/check/scan_chains.txt > $(VIEWS_DIR)/check/scan.log 2>&1 && \
			diff -q <(tail -n +2 $(VIEWS_DIR)/check/scan_chains.txt) <(tail -n +2 $(VIEWS_DIR)/scan_chains.txt) > /dev/null; then \
		echo "views-check: scan chains PASS, $(VIEWS_DIR)/scan_chains.txt agrees with the netlist view"; \
	else \
		tail -3 $(VIEWS_DIR)/check/scan.log; \
		echo "views-check: scan chains FAIL, $(VIEWS_DIR)/scan_chains.txt is missing or disagrees with the netlist view"; \
	fi | tee -a $(VIEWS_DIR)/check/verdicts.txt
	@expected=$$(( $(words $(VIEWS_CHECK_STEPS)) + $(words $(VIEWS_CORNERS)) + 2 )); \
	passed=$$(grep -c '^views-check: .* PASS,' $(VIEWS_DIR)/check/verdicts.txt); \
	failed=$$(grep -c '^views-check: .* FAIL,' $(VIEWS_DIR)/check/verdicts.txt); \
	if [ $$failed -eq 0 ] && [ $$passed -eq $$expected ]; then \
		echo "views-check: PASS, $$passed of $$expected views read back"; \
	else \
		echo "views-check: FAIL, $$failed failed and $$passed of $$expected passed"; exit 1; \
	fi

# The read-back on copies of the views with a truncated typical extraction and a shift constraint on a
# port that the die lacks, and a chain list with two flops swapped; each must fail on its own view
views-check-test: views
	@rm -rf $(VIEWS_TEST_DIR) && mkdir -p $(VIEWS_TEST_DIR)/sdc $(VIEWS_TEST_DIR)/spef $(VIEWS_TEST_DIR)/lib
	@for file in $(patsubst $(VIEWS_DIR)/%,%,$(VIEWS_FILES)); do \
		ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_TEST_DIR)/$$file; done
	@rm $(VIEWS_TEST_DIR)/spef/$(VIEWS_TOP)_typ_1p20V_25C.spef $(VIEWS_TEST_DIR)/sdc/$(VIEWS_TOP)_shift.sdc
	@head -c 40000000 $(VIEWS_DIR)/spef/$(VIEWS_TOP)_typ_1p20V_25C.spef > $(VIEWS_TEST_DIR)/spef/$(VIEWS_TOP)_typ_1p20V_25C.spef
	@{ cat $(VIEWS_DIR)/sdc/$(VIEWS_TOP)_shift.sdc; echo 'set_input_delay 1.0 -clock clk_core [get_ports {smp_iq[0]}]'; } \
		> $(VIEWS_TEST_DIR)/sdc/$(VIEWS_TOP)_shift.sdc
	@sed '/^2 10 flop /{h;d}; /^2 11 flop /{G}' $(VIEWS_SCAN_LIST) > $(VIEWS_TEST_DIR)/scan_chains_swapped.txt
	@echo "views-check-test: typical SPEF cut at 40 MB, shift SDC naming smp_iq[0], chain 2 positions 10 and 11 swapped"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check VIEWS_DIR=$(VIEWS_TEST_DIR) \
			VIEWS_SCAN_LIST=$(VIEWS_TEST_DIR)/scan_chains_swapped.txt > $(VIEWS_TEST_DIR)/views_check.log 2>&1; then \
		echo "views-check-test: FAIL, the read-back passed the damaged views"; exit 1; fi
	@grep -E ' (PASS|FAIL),' $(VIEWS_TEST_DIR)/views_check.log | grep -v '^views-check: \(PASS\|FAIL\),'
	@grep '^views-check: FAIL,' $(VIEWS_TEST_DIR)/views_check.log
	@failed=$$(grep -E '^views-check: [^:]* FAIL,' $(VIEWS_TEST_DIR)/views_check.log | grep -v '^views-check: FAIL,' | sort -u); \
	grep -q 'SPEF typ_1p20V_25C FAIL\|corner_typ_1p20V_25C FAIL' <<< "$$failed" && \
	grep -q 'SDC shift FAIL' <<< "$$failed" && grep -q 'scan chains FAIL' <<< "$$failed" && \
	[ $$(wc -l <<< "$$failed") -eq 3 ] || { echo "views-check-test: FAIL, the damaged views were not the ones caught"; exit 1; }
	@echo "views-check-test: PASS, each damaged view failed and the read-back failed"

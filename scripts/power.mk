# Power-integrity report

PYTHON ?= python3

# Run and commit that the figures name. A sign-off run of the tree is named for its commit
# (record-COMMIT, with -128 at 128 taps), so that a new run never takes the name of one that the run
# table already holds with other figures; give both for a run made elsewhere.
POWER_COMMIT ?= $(shell git rev-parse --short=7 HEAD 2>/dev/null)
POWER_RUN ?= record-$(POWER_COMMIT)$(if $(filter 128,$(FB_TAPS)),-128)

POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_DEF ?= $(FLOW_DIR)/final.def
POWER_CONFIG ?= $(CONFIG)
POWER_OUT ?= $(BUILD)/pi
POWER_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
POWER_TEST = $(POWER_OUT)/test

POWER_ARGS = --def $(POWER_DEF) --lef-folder $(POWER_LEF_DIR) --config $(POWER_CONFIG)

.PHONY: power-report power-report-test

# Link the run's record, ir and power folders into a copy that a test may break
define power_copy
	@mkdir -p $(POWER_TEST)/$(1)
	@ln -s $(abspath $(POWER_SIGNOFF))/report.json $(POWER_TEST)/$(1)/report.json
	@cp -rs $(abspath $(POWER_SIGNOFF))/ir $(abspath $(POWER_SIGNOFF))/power $(POWER_TEST)/$(1)/
endef

# Current density of the run, judged by the project's own check. The check exits 1 on an item over
# its limit, and the report then still stands, so only a missing report stops the target.
$(POWER_OUT)/current_density.txt: $(POWER_SIGNOFF)/ir/VDD.current.csv $(POWER_SIGNOFF)/ir/VSS.current.csv \
		$(POWER_DEF) scripts/check_current.py
	@mkdir -p $(POWER_OUT)
	@rm -f $@
	$(PYTHON) scripts/check_current.py --def $(POWER_DEF) --lef $(POWER_LEF_DIR)/sg13g2_tech.lef \
		--currents $(POWER_SIGNOFF)/ir --report $@ > $(POWER_OUT)/check_current.log || test -f $@
	@tail -1 $(POWER_OUT)/check_current.log

# Full report into $(BUILD)/pi, figures and picture into doc
power-report: $(POWER_OUT)/current_density.txt
	$(PYTHON) scripts/power_report.py --run $(POWER_RUN) $(if $(POWER_COMMIT),--commit $(POWER_COMMIT)) \
		--signoff $(POWER_SIGNOFF) $(POWER_ARGS) --density $< --out $(POWER_OUT) \
		--figures doc/power_figures$(DOC_SUFFIX).rst --picture doc/ir_drop$(DOC_SUFFIX).png

# The script on copies of the run with one input missing and one voltage line broken must fail
power-report-test: $(POWER_OUT)/current_density.txt
	@rm -rf $(POWER_TEST) && mkdir -p $(POWER_TEST)
	$(call power_copy,missing)
	@rm $(POWER_TEST)/missing/ir/VSS.log
	@echo "power-report-test: VSS.log removed from $(POWER_TEST)/missing"
	@if $(PYTHON) scripts/power_report.py --run broken --signoff $(POWER_TEST)/missing $(POWER_ARGS) \
		--density $< --out $(POWER_TEST) --figures $(POWER_TEST)/figures.rst --picture $(POWER_TEST)/ir_drop.png \
		> $(POWER_TEST)/missing.log; then echo "power-report-test: passed without VSS.log"; exit 1; fi
	@tail -1 $(POWER_TEST)/missing.log
	@grep -q "FAIL .*VSS.log is missing" $(POWER_TEST)/missing.log || { echo "power-report-test: failed for another reason"; exit 1; }
	$(call power_copy,broken)
	@rm $(POWER_TEST)/broken/ir/VDD.voltage.csv
	@sed '1000s/,[^,]*$$/,1.19x/' $(POWER_SIGNOFF)/ir/VDD.voltage.csv > $(POWER_TEST)/broken/ir/VDD.voltage.csv
	@echo "power-report-test: line 1000 of VDD.voltage.csv broken in $(POWER_TEST)/broken"
	@if $(PYTHON) scripts/power_report.py --run broken --signoff $(POWER_TEST)/broken $(POWER_ARGS) \
		--density $< --out $(POWER_TEST) --figures $(POWER_TEST)/figures.rst --picture $(POWER_TEST)/ir_drop.png \
		> $(POWER_TEST)/broken.log; then echo "power-report-test: passed a broken voltage line"; exit 1; fi
	@tail -1 $(POWER_TEST)/broken.log
	@grep -q "FAIL .*VDD.voltage.csv:1000: '1.19x' is not a number" $(POWER_TEST)/broken.log || { \
		echo "power-report-test: failed for another reason"; exit 1; }
	@test ! -f $(POWER_TEST)/figures.rst || { echo "power-report-test: figures written from a broken run"; exit 1; }
	@sed '/^macro_mw\./d' $(POWER_CONFIG) > $(POWER_TEST)/no_macro_mw.toml
	@echo "power-report-test: $(POWER_CONFIG) without its per-macro power in $(POWER_TEST)/no_macro_mw.toml"
	@if ! grep -q "^macro_mw\." $(POWER_CONFIG); then echo "power-report-test: $(POWER_CONFIG) has no per-macro power"; exit 1; fi
	@if $(PYTHON) scripts/power_report.py --run broken --signoff $(POWER_SIGNOFF) --def $(POWER_DEF) \
		--lef-folder $(POWER_LEF_DIR) --config $(POWER_TEST)/no_macro_mw.toml --density $< --out $(POWER_TEST) \
		--figures $(POWER_TEST)/figures.rst --picture $(POWER_TEST)/ir_drop.png > $(POWER_TEST)/no_macro_mw.log; then \
		echo "power-report-test: passed a run whose power holds per-macro power that the configuration lacks"; exit 1; fi
	@tail -1 $(POWER_TEST)/no_macro_mw.log
	@grep -q "FAIL .*the instance table gives .* mW for total" $(POWER_TEST)/no_macro_mw.log || { \
		echo "power-report-test: failed for another reason"; exit 1; }
	@test ! -f $(POWER_TEST)/figures.rst || { echo "power-report-test: figures written from a broken run"; exit 1; }
	@echo "power-report-test: both broken copies and the configuration without per-macro power fail"

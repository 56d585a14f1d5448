# Clock tree check

PYTHON ?= python3
FLOW_DIR ?= $(BUILD)/flow
CLOCK_TREE_DIR ?= $(BUILD)/checks/clock_tree
# Sign-off's extraction of the layout at the slow corner, which gives the release figures. Left empty,
# the check extracts its own, which reads about 50 ps later on the same layout.
CLOCK_TREE_SPEF ?=

# Pad whose core net the test narrows, unrules and slows for every sink, and an SRAM clock pin that it
# slows, leaves without parasitics and moves onto another pin. Each slowed copy must break its own limit
# alone. At 192 taps the skew limit is 0.35 ns, and the 128-tap sizes also broke the other limit: the
# pad's wire turned the lockup latch's falling edge 0.11 ns ahead of the registers, and the SRAM pin
# passed the insertion limit (run release-2.0). The sizes there slow every sink by about 1.4 ns and the
# SRAM pin by about 0.55 ns.
CLOCK_TREE_PAD = u_pad_clk_core
CLOCK_TREE_SRAM_PIN = u_core.g_fb[0].u_slice.u_sram.u_macro/A_CLK
ifeq ($(FB_TAPS),128)
CLOCK_TREE_PAD_OHMS = 100000
CLOCK_TREE_SRAM_OHMS = 320000
else
CLOCK_TREE_PAD_OHMS = 50000
CLOCK_TREE_SRAM_OHMS = 160000
endif
CLOCK_TREE_SRAM_OTHER_PIN = A_MEN

CLOCK_TREE_TEST_DIR = $(CLOCK_TREE_DIR)/test
CLOCK_TREE_TEST_BASE = $(CLOCK_TREE_TEST_DIR)/baseline
CLOCK_TREE_TEST_SPEF = $(or $(CLOCK_TREE_SPEF),$(CLOCK_TREE_TEST_BASE)/clock_tree_slow.spef)
CLOCK_TREE_TEST_MISSES = $(CLOCK_TREE_TEST_DIR)/missed.txt
CLOCK_TREE_VERDICTS = ^clock-tree: ([a-z ]+ (PASS|FAIL),|(PASS|FAIL)$$)
comma := ,

# Run the check on a layout with parasitics (empty to extract) into a folder
clock_tree_check = mkdir -p $(3) && CLOCK_TREE_DB=$(1) CLOCK_TREE_SPEF=$(2) CLOCK_TREE_REPORT=$(3)/clock_tree.txt \
	$(PNR_RUN) $(3)/clock_tree.log scripts/clock_tree.tcl > /dev/null 2>&1

# Show the verdicts of a run, or the end of its log where it stopped before them
clock_tree_verdicts = grep -E '$(CLOCK_TREE_VERDICTS)' $(1)/clock_tree.log || tail -12 $(1)/clock_tree.log

# Run the check on a planted copy, which must move the planted item alone away from the baseline:
# name, layout, parasitics, item, text that the item's verdict must hold
clock_tree_caught = { $(call clock_tree_check,$(2),$(3),$(CLOCK_TREE_TEST_DIR)/$(1)); \
	$(PYTHON) scripts/clock_tree_plant.py caught $(CLOCK_TREE_TEST_BASE)/clock_tree.log \
	$(CLOCK_TREE_TEST_DIR)/$(1)/clock_tree.log --status $$? --item '$(4)' --text '$(5)'; }

# Note a plant that could not be written or was not caught, and go on with the next
clock_tree_missed = { echo "clock-tree-test: $(1) not caught"; echo $(1) >> $(CLOCK_TREE_TEST_MISSES); }

.PHONY: clock-tree clock-tree-test

# Stop when the named extraction is missing
clock_tree_spef_check = test -z "$(CLOCK_TREE_SPEF)" -o -f "$(CLOCK_TREE_SPEF)" || { \
	echo "$(1): no parasitics $(CLOCK_TREE_SPEF)"; exit 1; }

# Insertion, skew and trunk widths of the core clock on the routed layout
clock-tree:
	@test -f $(FLOW_DIR)/final.odb || { echo "clock-tree: no $(FLOW_DIR)/final.odb"; exit 1; }
	@$(call clock_tree_spef_check,clock-tree)
	@echo "clock-tree: $(FLOW_DIR)/final.odb with $(or $(CLOCK_TREE_SPEF),its own extraction)"
	@$(call clock_tree_check,$(FLOW_DIR)/final.odb,$(CLOCK_TREE_SPEF),$(CLOCK_TREE_DIR)); status=$$?; \
		$(call clock_tree_verdicts,$(CLOCK_TREE_DIR)); \
		test $$status -eq 0 && grep -qx 'clock-tree: PASS' $(CLOCK_TREE_DIR)/clock_tree.log

# Every copy with one planted fault must move its own item away from the verdicts of the unplanted
# layout, the baseline. The baseline can fail an item itself, and every copy must then keep that item's
# verdict and count. The baseline is the run of clock-tree, on the same layout file and parasitics.
clock-tree-test:
	@for file in final.odb final.def; do \
		test -f $(FLOW_DIR)/$$file || { echo "clock-tree-test: no $(FLOW_DIR)/$$file"; exit 1; }; done
	@$(call clock_tree_spef_check,clock-tree-test)
	@rm -rf $(CLOCK_TREE_TEST_DIR) && mkdir -p $(CLOCK_TREE_TEST_DIR) && touch $(CLOCK_TREE_TEST_MISSES)

	@echo "clock-tree-test: baseline on $(FLOW_DIR)/final.odb with $(or $(CLOCK_TREE_SPEF),its own extraction)"
	@$(call clock_tree_check,$(FLOW_DIR)/final.odb,$(CLOCK_TREE_SPEF),$(CLOCK_TREE_TEST_BASE)); \
		$(PYTHON) scripts/clock_tree_plant.py baseline $(CLOCK_TREE_TEST_BASE)/clock_tree.log --status $$? || { \
		tail -12 $(CLOCK_TREE_TEST_BASE)/clock_tree.log; echo "clock-tree-test: the baseline gave no usable verdicts"; exit 1; }
	@test -f $(CLOCK_TREE_TEST_SPEF) || { echo "clock-tree-test: no parasitics $(CLOCK_TREE_TEST_SPEF)"; exit 1; }

# The narrowed and unruled copies are timed on the parasitics of the unplanted layout, because their
# items are judged on the metal and the rule alone
	@echo "clock-tree-test: one segment of the pad's trunk net narrowed"
	@$(PYTHON) scripts/clock_tree_plant.py narrow-trunk $(FLOW_DIR)/final.def $(CLOCK_TREE_TEST_DIR)/narrow.def \
		--pad $(CLOCK_TREE_PAD) && \
		$(call clock_tree_caught,narrow,$(CLOCK_TREE_TEST_DIR)/narrow.def,$(CLOCK_TREE_TEST_SPEF),trunk width) || \
		$(call clock_tree_missed,narrow)

	@echo "clock-tree-test: the pad's trunk net without its rule"
	@$(PYTHON) scripts/clock_tree_plant.py unrule-trunk $(FLOW_DIR)/final.def $(CLOCK_TREE_TEST_DIR)/unrule.def \
		--pad $(CLOCK_TREE_PAD) && \
		$(call clock_tree_caught,unrule,$(CLOCK_TREE_TEST_DIR)/unrule.def,$(CLOCK_TREE_TEST_SPEF),trunk path) || \
		$(call clock_tree_missed,unrule)

	@echo "clock-tree-test: every sink late behind the pad's wire"
	@$(PYTHON) scripts/clock_tree_plant.py slow-pin $(CLOCK_TREE_TEST_SPEF) $(CLOCK_TREE_TEST_DIR)/pad.spef \
		--pin $(CLOCK_TREE_PAD)/p2c --ohms $(CLOCK_TREE_PAD_OHMS) && \
		$(call clock_tree_caught,pad,$(FLOW_DIR)/final.def,$(CLOCK_TREE_TEST_DIR)/pad.spef,insertion) || \
		$(call clock_tree_missed,pad)

	@echo "clock-tree-test: one SRAM clock pin late"
	@$(PYTHON) scripts/clock_tree_plant.py slow-pin $(CLOCK_TREE_TEST_SPEF) $(CLOCK_TREE_TEST_DIR)/sram.spef \
		--pin '$(CLOCK_TREE_SRAM_PIN)' --ohms $(CLOCK_TREE_SRAM_OHMS) && \
		$(call clock_tree_caught,sram,$(FLOW_DIR)/final.def,$(CLOCK_TREE_TEST_DIR)/sram.spef,skew,at $(CLOCK_TREE_SRAM_PIN)$(comma) limit) || \
		$(call clock_tree_missed,sram)

	@echo "clock-tree-test: one SRAM clock net without parasitics"
	@$(PYTHON) scripts/clock_tree_plant.py drop-net $(CLOCK_TREE_TEST_SPEF) $(CLOCK_TREE_TEST_DIR)/drop.spef \
		--pin '$(CLOCK_TREE_SRAM_PIN)' && \
		$(call clock_tree_caught,drop,$(FLOW_DIR)/final.def,$(CLOCK_TREE_TEST_DIR)/drop.spef,parasitics) || \
		$(call clock_tree_missed,drop)

	@echo "clock-tree-test: extraction of another layout, with the SRAM clock pin moved"
	@$(PYTHON) scripts/clock_tree_plant.py move-pin $(CLOCK_TREE_TEST_SPEF) $(CLOCK_TREE_TEST_DIR)/moved.spef \
		--pin '$(CLOCK_TREE_SRAM_PIN)' --to $(CLOCK_TREE_SRAM_OTHER_PIN) && { \
		if $(call clock_tree_check,$(FLOW_DIR)/final.def,$(CLOCK_TREE_TEST_DIR)/moved.spef,$(CLOCK_TREE_TEST_DIR)/moved); then \
		echo "clock-tree-test: the run on another layout's extraction passed"; false; \
		else grep -m1 'is not an extraction of' $(CLOCK_TREE_TEST_DIR)/moved/clock_tree.log || { \
		tail -12 $(CLOCK_TREE_TEST_DIR)/moved/clock_tree.log; false; }; fi; } || \
		$(call clock_tree_missed,moved)

	@echo "clock-tree-test: extraction missing"
	@if $(call clock_tree_check,$(FLOW_DIR)/final.def,$(CLOCK_TREE_TEST_DIR)/missing.spef,$(CLOCK_TREE_TEST_DIR)/missing); then \
		echo "clock-tree-test: the run without its extraction passed"; $(call clock_tree_missed,missing); \
	elif ! grep -m1 'cannot read' $(CLOCK_TREE_TEST_DIR)/missing/clock_tree.log; then \
		tail -12 $(CLOCK_TREE_TEST_DIR)/missing/clock_tree.log; $(call clock_tree_missed,missing); fi

	@test ! -s $(CLOCK_TREE_TEST_MISSES) || { \
		echo "clock-tree-test: FAIL, not caught: $$(xargs < $(CLOCK_TREE_TEST_MISSES))"; exit 1; }
	@echo "clock-tree-test: PASS, every planted fault caught"

# The kit's DRC decks inside the windows of the kit's black-box cells, which sign-off's drc does not
# look into (scripts/blackbox_drc.py)

BLACKBOX_DRC_DIR = $(BUILD)/checks/blackbox_drc
# Threads of each of the four deck runs
BLACKBOX_DRC_THREADS ?= 3

.PHONY: blackbox-drc blackbox-drc-test

blackbox-drc:
	@test -f $(FLOW_DIR)/final.gds || { echo "blackbox-drc: no $(FLOW_DIR)/final.gds"; exit 1; }
	@rm -rf $(BLACKBOX_DRC_DIR)
	$(PYTHON) scripts/blackbox_drc.py $(FLOW_DIR)/final.gds --out $(BLACKBOX_DRC_DIR) --threads $(BLACKBOX_DRC_THREADS)

# The same check on one VDD pad's window with a TopVia2 cut planted half a micron off one of the pad's
# own cuts must fail on the kit's TopVia2 width rule
blackbox-drc-test:
	@test -f $(FLOW_DIR)/final.gds || { echo "blackbox-drc-test: no $(FLOW_DIR)/final.gds"; exit 1; }
	@rm -rf $(BLACKBOX_DRC_DIR)_test && mkdir -p $(BLACKBOX_DRC_DIR)_test
	@if $(PYTHON) scripts/blackbox_drc.py $(FLOW_DIR)/final.gds --out $(BLACKBOX_DRC_DIR)_test --threads 2 \
		--masters sg13g2_IOPadVdd --limit 1 --plant > $(BLACKBOX_DRC_DIR)_test/check.log 2>&1; then \
		cat $(BLACKBOX_DRC_DIR)_test/check.log; echo "blackbox-drc-test: FAIL, the planted cut passed"; exit 1; fi
	@grep -q "^blackbox-drc: main/TV2.a: " $(BLACKBOX_DRC_DIR)_test/check.log || { cat $(BLACKBOX_DRC_DIR)_test/check.log; \
		echo "blackbox-drc-test: FAIL, the check stopped for another reason"; exit 1; }
	@grep "^blackbox-drc: plant\|^blackbox-drc: main/TV2" $(BLACKBOX_DRC_DIR)_test/check.log
	@echo "blackbox-drc-test: PASS, the planted TopVia2 cut is caught"

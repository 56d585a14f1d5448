# Decap cells, budget and droop

DECAP_DIR = $(BUILD)/decap
KIT_SPICE_INIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit

# Sign-off run from which the budget is drawn: since release 2.0, with the SRAMs' counted access
# power in the configuration, the level's own run (until then release 1.1's rebuilt run at 128 taps)
DECAP_BUDGET_RUN ?= $(SIGNOFF_DIR)
# Sign-off run of the layout that the droop check judges
DROOP_RUN ?= $(SIGNOFF_DIR)
# The runs' configuration, whose per-macro power the droop script adds to the engine's instance table
DECAP_BUDGET_CONFIG ?= $(CONFIG)
DROOP_CONFIG ?= $(CONFIG)

.PHONY: decap-cells decap-budget droop droop-test ring-check ring-check-test

# Measure each decap cell's capacitance and leakage with the kit's models, and hold them to the settings
decap-cells:
	@mkdir -p $(DECAP_DIR)
	cp $(KIT_SPICE_INIT) $(DECAP_DIR)/.spiceinit
	cp scripts/decap_cells.spice $(DECAP_DIR)/
	cd $(DECAP_DIR) && PDK=ihp-sg13g2 ngspice -b decap_cells.spice > decap_cells.log 2>&1
	@grep -E "^(leakage|capacitance)[48] = " $(DECAP_DIR)/decap_cells.log
	@tclsh <<< 'source flow/settings.tcl; foreach m $$decap_masters c $$decap_capacitance_ff { puts "$$m $$c" }' > $(DECAP_DIR)/settings.txt
	@$(PYTHON) -c "import re, sys; \
	log = open('$(DECAP_DIR)/decap_cells.log').read(); \
	found = dict(re.findall(r'^capacitance(\d) = (\S+)', log, re.M)); \
	settings = dict(line.split() for line in open('$(DECAP_DIR)/settings.txt')); \
	bad = [m for m, c in settings.items() if m[-1] not in found or abs(float(found[m[-1]]) * 1e15 - float(c)) > 0.05 * float(c)]; \
	print('decap-cells: %s' % ('FAIL, settings differ for ' + ' '.join(bad) if bad else 'PASS, the settings hold the cells\' capacitance')); \
	sys.exit(1 if bad else 0)"

# The budget of the power-integrity guide, from the level's sign-off run
decap-budget:
	$(PYTHON) scripts/decap_droop.py $(DECAP_BUDGET_RUN)/layout/final.def $(DECAP_BUDGET_RUN) --budget --config $(DECAP_BUDGET_CONFIG) \
		--report doc/decap_budget$(DOC_SUFFIX).rst

# First-order droop of every region of the signed-off layout against its target
droop:
	@mkdir -p $(DECAP_DIR)
	$(PYTHON) scripts/decap_droop.py $(FLOW_DIR)/final.def $(DROOP_RUN) --config $(DROOP_CONFIG) --report $(DECAP_DIR)/droop.rst

# The same layout without its decap must fail the target
droop-test:
	@mkdir -p $(DECAP_DIR)/test
	@echo "droop-test: $(FLOW_DIR)/final.def without its decap cells"
	$(PYTHON) -c "import re, sys; \
	text = open('$(FLOW_DIR)/final.def').read(); \
	text, count = re.subn(r'^\s*- \S+ sg13g2_decap_\d+ .*?;\n', '', text, flags=re.M); \
	open('$(DECAP_DIR)/test/no_decap.def', 'w').write(text); \
	print('droop-test: removed %d decap cells' % count); sys.exit(0 if count else 1)"
	@if $(PYTHON) scripts/decap_droop.py $(DECAP_DIR)/test/no_decap.def $(DROOP_RUN) --config $(DROOP_CONFIG) > $(DECAP_DIR)/test/droop.log 2>&1; then \
		cat $(DECAP_DIR)/test/droop.log; echo "droop-test: FAIL, the layout without decap passed"; exit 1; fi
	@grep "over the target" $(DECAP_DIR)/test/droop.log || { cat $(DECAP_DIR)/test/droop.log; \
		echo "droop-test: FAIL, the check stopped for another reason"; exit 1; }
	@echo "droop-test: $(FLOW_DIR)/final.def without one logic cell"
	$(PYTHON) -c "import re, sys; \
	text = open('$(FLOW_DIR)/final.def').read(); \
	text, count = re.subn(r'^\s*- \S+ sg13g2_(?!decap|fill)\S+ .*?;\n', '', text, count=1, flags=re.M); \
	open('$(DECAP_DIR)/test/short.def', 'w').write(text); sys.exit(0 if count else 1)"
	@if $(PYTHON) scripts/decap_droop.py $(DECAP_DIR)/test/short.def $(DROOP_RUN) --config $(DROOP_CONFIG) > $(DECAP_DIR)/test/short.log 2>&1; then \
		cat $(DECAP_DIR)/test/short.log; echo "droop-test: FAIL, a layout that the run did not sign off passed"; exit 1; fi
	@grep "is not the layout that the run signed off" $(DECAP_DIR)/test/short.log || { cat $(DECAP_DIR)/test/short.log; \
		echo "droop-test: FAIL, the check stopped for another reason"; exit 1; }
	@echo "droop-test: $(DROOP_CONFIG) without its per-macro power"
	@sed '/^macro_mw\./d' $(DROOP_CONFIG) > $(DECAP_DIR)/test/no_macro_mw.toml
	@if grep -q "^macro_mw\." $(DROOP_CONFIG) && ! $(PYTHON) scripts/decap_droop.py $(FLOW_DIR)/final.def $(DROOP_RUN) \
		--config $(DECAP_DIR)/test/no_macro_mw.toml > $(DECAP_DIR)/test/no_macro_mw.log 2>&1; then \
		grep "configuration is not the run's" $(DECAP_DIR)/test/no_macro_mw.log || { cat $(DECAP_DIR)/test/no_macro_mw.log; \
		echo "droop-test: FAIL, the check stopped for another reason"; exit 1; }; \
	else cat $(DECAP_DIR)/test/no_macro_mw.log; echo "droop-test: FAIL, the run's power passed without its per-macro power"; exit 1; fi
	@echo "droop-test: PASS, the layout without decap misses the target, another layout is refused, and so is a configuration without the run's per-macro power"

# The pad ring's cells stand where release 1.1 has them. The derivative's larger die has a ring of its
# own, so at 192 taps only the pads' sides, order along each side and masters are held to release 1.1.
# Since release 2.0 each core supply pad is named for its side, so release 1.1's names are mapped first.
RING_DEF = signoff/release_1_1_ring.def
RING_NAMES = signoff/release_1_1_pad_names.tsv
ifeq ($(FB_TAPS),128)
RING_COMPARE = --compare $(RING_DEF) --names $(RING_NAMES)
else
RING_COMPARE = --compare $(RING_DEF) --names $(RING_NAMES) --order
endif

ring-check:
	$(PYTHON) scripts/ring_def.py $(FLOW_DIR)/final.def $(RING_COMPARE)

ifeq ($(FB_TAPS),128)
# A layout with one pad moved must fail
ring-check-test:
	@mkdir -p $(DECAP_DIR)/test
	$(PYTHON) -c "import re, sys; \
	text = open('$(FLOW_DIR)/final.def').read(); \
	text, count = re.subn(r'(sg13g2_IOPadVdd \+ (?:PLACED|FIXED) \(\s*)(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1); \
	open('$(DECAP_DIR)/test/moved_pad.def', 'w').write(text); sys.exit(0 if count else 1)"
	@if $(PYTHON) scripts/ring_def.py $(DECAP_DIR)/test/moved_pad.def $(RING_COMPARE); then \
		echo "ring-check-test: FAIL, a moved pad passed"; exit 1; fi
	@echo "ring-check-test: PASS, the moved pad is caught"
else
# A layout with two signal pads of the east side swapped must fail
RING_TEST_DIR = $(CHECKS_DIR)/ring
ring-check-test:
	@mkdir -p $(RING_TEST_DIR)
	@echo "ring-check-test: u_pad_spi_cs_n and u_pad_spi_mosi swapped in $(RING_TEST_DIR)/swapped_pads.def"
	$(PYTHON) -c "import re, sys; \
	text = open('$(FLOW_DIR)/final.def').read(); \
	pattern = r'^(\s*- (u_pad_spi_cs_n|u_pad_spi_mosi) sg13g2_IOPadIn \+ (?:PLACED|FIXED) )(\([^)]*\) \w+)'; \
	places = {match.group(2): match.group(3) for match in re.finditer(pattern, text, re.M)}; \
	other = dict(zip(sorted(places), sorted(places)[::-1])); \
	text, count = re.subn(pattern, lambda match: match.group(1) + places[other[match.group(2)]], text, flags=re.M); \
	open('$(RING_TEST_DIR)/swapped_pads.def', 'w').write(text); sys.exit(0 if count == 2 else 1)"
	@if $(PYTHON) scripts/ring_def.py $(RING_TEST_DIR)/swapped_pads.def $(RING_COMPARE); then \
		echo "ring-check-test: FAIL, the swapped pads passed"; exit 1; fi
	@echo "ring-check-test: PASS, the swapped pads are caught"
endif

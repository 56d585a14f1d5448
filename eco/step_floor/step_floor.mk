# ECO 1, step floor: release 1.1

STEP_FLOOR = eco/step_floor
STEP_FLOOR_DIR = build/step_floor
STEP_FLOOR_SRC = $(STEP_FLOOR_DIR)/src
STEP_FLOOR_SYNTH = $(STEP_FLOOR_DIR)/synth
STEP_FLOOR_DIFF = $(STEP_FLOOR_DIR)/diff
STEP_FLOOR_LAYOUT = $(STEP_FLOOR_DIR)/layout
STEP_FLOOR_CONFIG = signoff/moorcroft_dfe_step_floor.toml
STEP_FLOOR_SIGNOFF = build/signoff_step_floor
STEP_FLOOR_PATCHES = $(STEP_FLOOR)/rtl.patch $(wildcard $(STEP_FLOOR)/model.patch $(STEP_FLOOR)/bench.patch \
	$(STEP_FLOOR)/cases.patch)
STEP_FLOOR_COPIED = design.json rtl model tb tests
STEP_FLOOR_RTL = $(shell $(PYTHON) -c "import json; print(' '.join('$(STEP_FLOOR_SRC)/' + f for f in json.load(open('design.json'))['files']))")
STEP_FLOOR_LIBERTY = $(SLOW_STDCELL_LIB) $(KIT_IO_LIB) $(SLOW_SRAM_LIBS)

.PHONY: step-floor-src step-floor-synth step-floor-diff step-floor-layout step-floor-gds step-floor-picture step-floor-signoff \
	step-floor-ci step-floor-checks step-floor-release step-floor-cases step-floor-convergence

# The checks below call make again with the flow folder set to the ECO's layout. The release rules
# then name the same files, so the ECO's own rules stand only in the outer call.
ifneq ($(FLOW_DIR),$(STEP_FLOOR_LAYOUT))

# Patched copy of the sources. A patch that no longer applies exactly stops the build.
$(STEP_FLOOR_DIR)/src.sum: content-changed
	$(call content_sum,$(STEP_FLOOR_PATCHES) design.json $(RTL_SOURCES) model/*.py tb/tb.sv \
		$$(find tests -type f | sort) scripts/relocate_design.py)

$(STEP_FLOOR_SRC)/design.json: $(STEP_FLOOR_DIR)/src.sum
	@echo "step-floor: patched copy of the sources in $(STEP_FLOOR_SRC)"
	rm -rf $(STEP_FLOOR_SRC) && mkdir -p $(STEP_FLOOR_SRC)
	cp -r $(STEP_FLOOR_COPIED) $(STEP_FLOOR_SRC)/
	for patch in $(STEP_FLOOR_PATCHES); do \
		echo "step-floor: applying $$patch"; \
		patch -d $(STEP_FLOOR_SRC) -p1 -F0 --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) scripts/relocate_design.py $(STEP_FLOOR_SRC)/design.json --copy $(STEP_FLOOR_SRC)

step-floor-src: $(STEP_FLOOR_SRC)/design.json

# The patched model must write exactly the patched cases, and every release case but the saturation
# run's must stay as it was. That run writes STEP_FIXED 0, which release 1.1 applies as 2, so it
# takes a new rail stream that reaches both rails at shift 2.
STEP_FLOOR_CHANGED_CASES = saturation_lag stream_rail.hex
step-floor-cases: $(STEP_FLOOR_SRC)/design.json
	rm -rf $(STEP_FLOOR_DIR)/cases_check && cp -r $(STEP_FLOOR_SRC) $(STEP_FLOOR_DIR)/cases_check
	cd $(STEP_FLOOR_DIR)/cases_check && $(PYTHON) model/gen_cases.py > gen_cases.log
	diff -r $(STEP_FLOOR_SRC)/tests/cases $(STEP_FLOOR_DIR)/cases_check/tests/cases
	diff -rq tests/cases $(STEP_FLOOR_SRC)/tests/cases | grep -v "^Only in $(STEP_FLOOR_SRC)/tests/cases: step_floor_" \
		| grep -v $(foreach name,$(STEP_FLOOR_CHANGED_CASES),-e "tests/cases/$(name)") | { ! grep .; } \
		|| { echo "step-floor-cases: a release case changed"; exit 1; }
	@echo "step-floor-cases: the patched model writes the patched cases, and every release case but the saturation run's is unchanged"

# Synthesis of the patched RTL with the release's settings
$(STEP_FLOOR_SYNTH)/synth.sum: $(STEP_FLOOR_SRC)/design.json content-changed
	$(call content_sum,$(STEP_FLOOR_RTL) tools/synth.tcl tools/tools.mk $(CONSTRAINTS),echo FB_TAPS=$(FB_TAPS);)

$(STEP_FLOOR_SYNTH)/moorcroft_dfe.v: $(STEP_FLOOR_SYNTH)/synth.sum | $(STEP_FLOOR_SRC)/design.json
	@echo "step-floor: synthesis of the patched RTL"
	SYNTH_OUT=$(STEP_FLOOR_SYNTH) FB_TAPS=$(FB_TAPS) RTL_SOURCES="$(STEP_FLOOR_RTL)" SYNTH_SDC=constraints/func.sdc \
		$(SYNTH_RUN) > $(STEP_FLOOR_SYNTH)/synth.log 2>&1 || { tail -30 $(STEP_FLOOR_SYNTH)/synth.log; exit 1; }
	@grep "^synthesis:" $(STEP_FLOOR_SYNTH)/synth.log

step-floor-synth: $(STEP_FLOOR_SYNTH)/moorcroft_dfe.v

# Logic by which the patched netlist differs from the release layout, mapped as a module of its own
$(STEP_FLOOR_DIFF)/diff.sum: $(STEP_FLOOR_SYNTH)/synth.sum $(FLOW_DIR)/eco.sum content-changed
	$(call content_sum,$(STEP_FLOOR_SYNTH)/synth.sum $(FLOW_DIR)/eco.sum scripts/netlist_patch.py \
		scripts/patch_table.py tools/patch.mk)

$(STEP_FLOOR_DIFF)/patch_table.txt: $(STEP_FLOOR_DIFF)/diff.sum | $(STEP_FLOOR_SYNTH)/moorcroft_dfe.v $(FLOW_DIR)/final.v
	@mkdir -p $(STEP_FLOOR_DIFF)
	$(PYTHON) scripts/netlist_patch.py --placed $(FLOW_DIR)/final.v --placed-def $(FLOW_DIR)/final.def \
		--new $(STEP_FLOOR_SYNTH)/moorcroft_dfe.v --liberty $(STEP_FLOOR_LIBERTY) \
		--ignore-pins "sg13g2_sdfrbpq_*/SCD" "sg13g2_sdfrbpq_*/SCE" --hold scan_en=0 test_mode=0 \
		--out-rtl $(STEP_FLOOR_DIFF)/patch_logic.sv --out $(STEP_FLOOR_DIFF)/patch.json \
		--report $(STEP_FLOOR_DIFF)/difference.txt > $(STEP_FLOOR_DIFF)/difference.log
	$(PATCH_SYNTH_RUN) --top netlist_patch_logic -o $(STEP_FLOOR_DIFF)/patch_logic.v $(STEP_FLOOR_DIFF)/patch_logic.sv \
		> $(STEP_FLOOR_DIFF)/patch_synth.log 2>&1 || { tail -20 $(STEP_FLOOR_DIFF)/patch_synth.log; exit 1; }
	$(PYTHON) scripts/patch_table.py --netlist $(STEP_FLOOR_DIFF)/patch_logic.v --connections $(STEP_FLOOR_DIFF)/patch.json \
		--prefix step_floor_ --out $@

step-floor-diff: $(STEP_FLOOR_DIFF)/patch_table.txt

# The patch on the release's final layout: new cells in the fill, the touched nets routed
$(STEP_FLOOR_LAYOUT)/patch.sum: $(STEP_FLOOR_DIFF)/diff.sum content-changed
	$(call content_sum,$(STEP_FLOOR_DIFF)/diff.sum $(LAYOUT_COMMON) flow/procs.tcl flow/patch_procs.tcl flow/patch.tcl \
		scripts/net_wiring.py)

$(STEP_FLOOR_LAYOUT)/patched.odb $(STEP_FLOOR_LAYOUT)/patched.def $(STEP_FLOOR_LAYOUT)/patched.v &: \
		$(STEP_FLOOR_LAYOUT)/patch.sum | $(STEP_FLOOR_DIFF)/patch_table.txt $(FLOW_DIR)/final.odb
	@echo "step-floor: patch of $(FLOW_DIR)/final.odb"
	@mkdir -p $(STEP_FLOOR_LAYOUT)/reports
	$(PYTHON) scripts/net_wiring.py keepout $(FLOW_DIR)/final.def --trunks --layers Metal1 Metal2 --margin 500 \
		--out $(STEP_FLOOR_LAYOUT)/clock_keepout.txt
	PATCH_TABLE=$(STEP_FLOOR_DIFF)/patch_table.txt PATCH_KEEPOUT=$(STEP_FLOOR_LAYOUT)/clock_keepout.txt \
		STAGE_INPUT=$(FLOW_DIR)/final.odb \
		STAGE_OUTPUT=$(STEP_FLOOR_LAYOUT)/patched.odb STAGE_SCRIPTS=flow/patch.tcl \
		$(PNR_RUN) $(STEP_FLOOR_LAYOUT)/patch.log flow/stage.tcl > /dev/null || { grep -v "^\[INFO" $(STEP_FLOOR_LAYOUT)/patch.log | tail -20; exit 1; }
	@grep "^patch: [0-9]" $(STEP_FLOOR_LAYOUT)/patch.log
	$(PYTHON) scripts/netlist_patch.py --check --placed $(STEP_FLOOR_LAYOUT)/patched.v --placed-def $(STEP_FLOOR_LAYOUT)/patched.def \
		--new $(STEP_FLOOR_SYNTH)/moorcroft_dfe.v --liberty $(STEP_FLOOR_LIBERTY) \
		--ignore-pins "sg13g2_sdfrbpq_*/SCD" "sg13g2_sdfrbpq_*/SCE" --hold scan_en=0 test_mode=0 \
		> $(STEP_FLOOR_LAYOUT)/patch_check.log || { tail -3 $(STEP_FLOOR_LAYOUT)/patch_check.log; exit 1; }
	@tail -1 $(STEP_FLOOR_LAYOUT)/patch_check.log
	$(PYTHON) scripts/net_wiring.py compare $(FLOW_DIR)/final.def $(STEP_FLOOR_LAYOUT)/patched.def \
		--report $(STEP_FLOOR_LAYOUT)/reports/patch_rerouted.txt

# Sign-off's extraction of the patched layout, for the repair
$(STEP_FLOOR_LAYOUT)/eco_signoff.sum: $(STEP_FLOOR_LAYOUT)/patched.def content-changed
	$(call content_sum,$(STEP_FLOOR_LAYOUT)/patched.def $(STEP_FLOOR_CONFIG) $(CONSTRAINTS))

$(STEP_FLOOR_LAYOUT)/eco_signoff/parasitics/slow_1p08V_125C.spef: $(STEP_FLOOR_LAYOUT)/eco_signoff.sum
	$(SIGNOFF) run $(STEP_FLOOR_CONFIG) --only parasitics -D layout=../step_floor/layout/patched \
		--out $(STEP_FLOOR_LAYOUT)/eco_signoff -j $(THREADS)

# Repair on that extraction with the release's margins, and the final layout
$(STEP_FLOOR_LAYOUT)/repair.sum: $(STEP_FLOOR_LAYOUT)/patch.sum content-changed
	$(call content_sum,$(STEP_FLOOR_LAYOUT)/patch.sum flow/patch_repair.tcl)

$(STEP_FLOOR_LAYOUT)/final.odb $(STEP_FLOOR_LAYOUT)/final.def $(STEP_FLOOR_LAYOUT)/final.v &: \
		$(STEP_FLOOR_LAYOUT)/repair.sum $(STEP_FLOOR_LAYOUT)/eco_signoff/parasitics/slow_1p08V_125C.spef \
		| $(STEP_FLOOR_LAYOUT)/patched.odb
	@echo "step-floor: repair of the patched layout"
	ECO_PARASITICS=$(STEP_FLOOR_LAYOUT)/eco_signoff/parasitics STAGE_INPUT=$(STEP_FLOOR_LAYOUT)/patched.odb \
		STAGE_OUTPUT=$(STEP_FLOOR_LAYOUT)/final.odb STAGE_SCRIPTS=flow/patch_repair.tcl \
		$(PNR_RUN) $(STEP_FLOOR_LAYOUT)/repair.log flow/stage.tcl > /dev/null || { grep -v "^\[INFO" $(STEP_FLOOR_LAYOUT)/repair.log | tail -20; exit 1; }
	@grep "^repair:" $(STEP_FLOOR_LAYOUT)/repair.log
	$(PYTHON) scripts/net_wiring.py compare $(FLOW_DIR)/final.def $(STEP_FLOOR_LAYOUT)/final.def \
		--report $(STEP_FLOOR_LAYOUT)/reports/rerouted.txt
	@mkdir -p $(STEP_FLOOR_LAYOUT)/reports
	cp $(FLOW_DIR)/reports/scan_chains.txt $(STEP_FLOOR_LAYOUT)/reports/scan_chains.txt

step-floor-layout: $(STEP_FLOOR_LAYOUT)/final.odb

# GDS with seal ring and fill, as the release's
STEP_FLOOR_GDS_DIR = $(STEP_FLOOR_LAYOUT)/gds
$(STEP_FLOOR_LAYOUT)/gds.sum: $(STEP_FLOOR_LAYOUT)/final.def content-changed
	$(call content_sum,$(STEP_FLOOR_LAYOUT)/final.def flow/stream_gds.py flow/fill.py)

$(STEP_FLOOR_LAYOUT)/final.gds: $(STEP_FLOOR_LAYOUT)/gds.sum
	@echo "gds: $@ from $(STEP_FLOOR_LAYOUT)/final.def"
	mkdir -p $(STEP_FLOOR_GDS_DIR)
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd def_file=$(STEP_FLOOR_LAYOUT)/final.def -rd platform_dir=$(VIEWS) \
		-rd output=$(STEP_FLOOR_GDS_DIR)/streamed.gds -rd die_file=$(STEP_FLOOR_GDS_DIR)/die_size.txt \
		> $(STEP_FLOOR_GDS_DIR)/stream.log 2>&1 || { tail -20 $(STEP_FLOOR_GDS_DIR)/stream.log; exit 1; }
	@grep '^stream: wrote' $(STEP_FLOOR_GDS_DIR)/stream.log
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
		-rd input=$(STEP_FLOOR_GDS_DIR)/streamed.gds -rd output=$(STEP_FLOOR_GDS_DIR)/sealed.gds \
		-rd width=$$(cut -d' ' -f2 $(STEP_FLOOR_GDS_DIR)/die_size.txt) \
		-rd height=$$(cut -d' ' -f1 $(STEP_FLOOR_GDS_DIR)/die_size.txt) \
		> $(STEP_FLOOR_GDS_DIR)/sealring.log 2>&1 || { tail -20 $(STEP_FLOOR_GDS_DIR)/sealring.log; exit 1; }
	$(KLAYOUT) -b -r flow/fill.py -rd input=$(STEP_FLOOR_GDS_DIR)/sealed.gds -rd output=$@ -rd macros="$(SRAM_MASTERS)" \
		-rd threads=$(THREADS) > $(STEP_FLOOR_GDS_DIR)/fill.log 2>&1 || { tail -20 $(STEP_FLOOR_GDS_DIR)/fill.log; exit 1; }
	@grep '^fill: wrote' $(STEP_FLOOR_GDS_DIR)/fill.log
	@echo "gds: wrote $@"

step-floor-gds: $(STEP_FLOOR_LAYOUT)/final.gds

# Picture of the patched die
step-floor-picture: $(STEP_FLOOR_LAYOUT)/final.def
	PICTURE_DEF=$(STEP_FLOOR_LAYOUT)/final.def PICTURE_FILE=doc/routed.png PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit -log $(STEP_FLOOR_LAYOUT)/picture.log flow/picture.tcl

# Sign-off of release 1.1
step-floor-signoff: $(STEP_FLOOR_LAYOUT)/final.gds
	$(SIGNOFF) run $(STEP_FLOOR_CONFIG) --out $(STEP_FLOOR_SIGNOFF) -j $(JOBS) $(SIGNOFF_FLAGS) 2>&1 \
		| tee $(STEP_FLOOR_SIGNOFF).log
	@grep -q "^SIGNOFF PASS" $(STEP_FLOOR_SIGNOFF).log

step-floor-release:
	$(SIGNOFF) run $(STEP_FLOOR_CONFIG) --release --out build/signoff_step_floor_release -j $(JOBS) 2>&1 \
		| tee build/release_step_floor.log
	@grep -q "^SIGNOFF PASS" build/release_step_floor.log

# The ECO configuration's lock, design and bench on the patched copy, for CI
step-floor-ci: $(STEP_FLOOR_SRC)/design.json
	$(SIGNOFF) run $(STEP_FLOOR_CONFIG) --only lock,design,bench --out build/signoff_step_floor_ci -j $(JOBS)

endif

# The project's checks on the ECO layout, each in a make call of its own with the flow folder, sign-off
# folder and RTL of release 1.1. The layout files are taken as they stand (-o), never rebuilt there.
STEP_FLOOR_CHECKS = check-routed clock-tree scan-sim bist-netlist xcheck current-density worst-paths views \
	views-check power-report fill-timing
STEP_FLOOR_CHECK_VARIABLES = FLOW_DIR=$(STEP_FLOOR_LAYOUT) CHECKS_DIR=$(STEP_FLOOR_DIR)/checks \
	CHECK_RTL="$(STEP_FLOOR_RTL)" CURRENT_DIR=$(STEP_FLOOR_SIGNOFF)/ir \
	WORST_PATHS_SPEF_DIR=$(STEP_FLOOR_SIGNOFF)/parasitics CLOCK_TREE_DIR=$(STEP_FLOOR_DIR)/checks/clock_tree \
	VIEWS_DIR=$(STEP_FLOOR_DIR)/views VIEWS_TEST_DIR=$(STEP_FLOOR_DIR)/views_test \
	VIEWS_SPEF_DIR=$(STEP_FLOOR_SIGNOFF)/parasitics POWER_SIGNOFF=$(STEP_FLOOR_SIGNOFF) \
	POWER_CONFIG=$(STEP_FLOOR_CONFIG) POWER_OUT=$(STEP_FLOOR_DIR)/pi POWER_RUN=release-1.1 \
	FILL_TIMING_DIR=$(STEP_FLOOR_DIR)/fill_timing FILL_BARE_DIR=$(STEP_FLOOR_SIGNOFF) CONFIG=$(STEP_FLOOR_CONFIG)
STEP_FLOOR_OLD = $(foreach file,final.odb final.def final.v final.gds place.def place.v,-o $(STEP_FLOOR_LAYOUT)/$(file))

step-floor-checks:
	@failed=""; \
	for check in $(STEP_FLOOR_CHECKS); do \
		echo "step-floor-checks: $$check"; \
		$(MAKE) --no-print-directory $(STEP_FLOOR_OLD) $$check $(STEP_FLOOR_CHECK_VARIABLES) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "step-floor-checks: FAIL in$$failed"; exit 1; fi; \
	echo "step-floor-checks: PASS, $(words $(STEP_FLOOR_CHECKS)) checks on the ECO layout"

# Acquisition on the heavy-multipath channel with the patched model, release 1.1's rows included
step-floor-convergence: $(STEP_FLOOR_SRC)/design.json
	@mkdir -p $(STEP_FLOOR_DIR)/convergence
	$(PYTHON) $(STEP_FLOOR_SRC)/model/convergence.py --out $(STEP_FLOOR_DIR)/convergence --jobs $(THREADS)

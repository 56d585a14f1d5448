# Synthesis and layout

SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow
FB_TAPS ?= 128
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))
SYNTH_INPUTS = $(RTL_SOURCES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS)
LAYOUT_COMMON = flow/settings.tcl flow/setup.tcl flow/stage.tcl flow/hooks.tcl $(PNR_HOOKS) $(CONSTRAINTS)
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/pdn.tcl

.PHONY: synth floorplan place check-floorplan picture content-changed scan cts route gds picture-routed check-routed
.DELETE_ON_ERROR:

# Each stage keeps a sum of its inputs' content, which takes in the sum of the stage before it.
# The sum file is rewritten only when the content changes, so a stage reruns on new content, not new dates.
define content_sum
	@mkdir -p $(@D)
	@{ $(2) sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Run one layout stage: STAGE_SCRIPTS on STAGE_INPUT, saved to STAGE_OUTPUT
layout_stage_command = STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) STAGE_SCRIPTS="$(4)" $(PNR_RUN) $(FLOW_DIR)/$(1).log flow/stage.tcl
define layout_stage
	@echo "flow: $(1) from $(2)"
	$(call layout_stage_command,$(1),$(2),$(3),$(4))
endef

# Synthesis
$(SYNTH_DIR)/synth.sum: content-changed
	$(call content_sum,$(SYNTH_INPUTS),echo FB_TAPS=$(FB_TAPS) $(RTL_SOURCES);)

$(SYNTH_DIR)/moorcroft_dfe.v: $(SYNTH_DIR)/synth.sum
	@echo "synth: FB_TAPS=$(FB_TAPS) from $(words $(RTL_SOURCES)) RTL files"
	SYNTH_OUT=$(SYNTH_DIR) FB_TAPS=$(FB_TAPS) RTL_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=constraints/func.sdc \
		$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep "^synthesis:" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_counts.txt

synth: $(SYNTH_DIR)/moorcroft_dfe.v

# Floorplan: outline, pads, SRAMs and power grid
$(FLOW_DIR)/floorplan.sum: $(SYNTH_DIR)/synth.sum content-changed
	$(call content_sum,$(SYNTH_DIR)/synth.sum $(LAYOUT_COMMON) $(FLOORPLAN_SCRIPTS))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sum | $(SYNTH_DIR)/moorcroft_dfe.v
	$(call layout_stage,floorplan,$(SYNTH_DIR)/moorcroft_dfe.v,$@,$(FLOORPLAN_SCRIPTS))

floorplan: $(FLOW_DIR)/floorplan.odb

# Scan flops
$(FLOW_DIR)/scan.sum: $(FLOW_DIR)/floorplan.sum content-changed
	$(call content_sum,$(FLOW_DIR)/floorplan.sum $(LAYOUT_COMMON) flow/scan_swap.tcl)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.sum | $(FLOW_DIR)/floorplan.odb
	$(call layout_stage,scan,$(FLOW_DIR)/floorplan.odb,$@,flow/scan_swap.tcl)

# Global and detailed placement, with the DEF for sign-off and the netlist for the equivalence check
$(FLOW_DIR)/place.sum: $(FLOW_DIR)/scan.sum content-changed
	$(call content_sum,$(FLOW_DIR)/scan.sum $(LAYOUT_COMMON) flow/procs.tcl flow/place.tcl)

$(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def $(FLOW_DIR)/place.v &: $(FLOW_DIR)/place.sum | $(FLOW_DIR)/scan.odb
	$(call layout_stage,place,$(FLOW_DIR)/scan.odb,$(FLOW_DIR)/place.odb,flow/place.tcl)

# Constraints, SRAMs, supplies and slack of the placed design
$(FLOW_DIR)/checks.sum: $(FLOW_DIR)/place.sum content-changed
	$(call content_sum,$(FLOW_DIR)/place.sum $(LAYOUT_COMMON) flow/checks.tcl)

$(FLOW_DIR)/reports/summary.txt: $(FLOW_DIR)/checks.sum | $(FLOW_DIR)/place.odb
	$(call layout_stage,checks,$(FLOW_DIR)/place.odb,,flow/checks.tcl)
	@if grep -E '$(PNR_SDC_MISSES)' $(FLOW_DIR)/checks.log; then \
		echo "flow: a constraint names nothing"; exit 1; fi

place: $(FLOW_DIR)/reports/summary.txt $(FLOW_DIR)/place.def

# Floorplan and scan targets of the placed design
check-floorplan: $(FLOW_DIR)/place.def
	python3 scripts/check_floorplan.py $(FLOW_DIR)/place.def

# Picture of the placed die, drawn by OpenROAD's viewer without a display
OPENROAD ?= openroad
picture: $(FLOW_DIR)/place.def
	@echo "picture: doc/placed$(DOC_SUFFIX).png from $(FLOW_DIR)/place.def"
	PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_FILE=doc/placed$(DOC_SUFFIX).png PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -no_splash -exit -log $(FLOW_DIR)/picture.log flow/picture.tcl

# Scan chains stitched by location
$(FLOW_DIR)/stitch.sum: $(FLOW_DIR)/place.sum content-changed
	$(call content_sum,$(FLOW_DIR)/place.sum $(LAYOUT_COMMON) flow/procs.tcl flow/scan_stitch.tcl)

$(FLOW_DIR)/stitch.odb: $(FLOW_DIR)/stitch.sum | $(FLOW_DIR)/place.odb
	$(call layout_stage,stitch,$(FLOW_DIR)/place.odb,$@,flow/scan_stitch.tcl)

scan: $(FLOW_DIR)/stitch.odb

# Clock trees and the repair of setup and hold behind them
$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/stitch.sum content-changed
	$(call content_sum,$(FLOW_DIR)/stitch.sum $(LAYOUT_COMMON) flow/procs.tcl flow/cts.tcl)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sum | $(FLOW_DIR)/stitch.odb
	$(call layout_stage,cts,$(FLOW_DIR)/stitch.odb,$@,flow/cts.tcl)

cts: $(FLOW_DIR)/cts.odb

# Global and detailed routing, antennas and fill, with the map of global-route congestion
$(FLOW_DIR)/route.sum: $(FLOW_DIR)/cts.sum content-changed
	$(call content_sum,$(FLOW_DIR)/cts.sum $(LAYOUT_COMMON) flow/procs.tcl flow/decap.tcl flow/route.tcl)

$(FLOW_DIR)/routed.odb $(FLOW_DIR)/routed.def $(FLOW_DIR)/routed.v $(FLOW_DIR)/reports/global_route.txt &: \
		$(FLOW_DIR)/route.sum | $(FLOW_DIR)/cts.odb
	$(call layout_stage,route,$(FLOW_DIR)/cts.odb,$(FLOW_DIR)/routed.odb,flow/route.tcl)
	@if grep -E '$(PNR_RULE_DROPS)' $(FLOW_DIR)/route.log; then \
		echo "flow: a clock trunk was routed without its rule"; exit 1; fi

doc/congestion$(DOC_SUFFIX).png: $(FLOW_DIR)/reports/global_route.txt flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py $(FLOW_DIR)/reports/global_route.txt $(FLOW_DIR)/reports/route_grid.txt $@

# Sign-off's extraction of the routed layout, for the repair after routing
ECO_SIGNOFF_DIR = $(FLOW_DIR)/eco_signoff
$(FLOW_DIR)/eco_signoff.sum: $(FLOW_DIR)/routed.def content-changed
	$(call content_sum,$(FLOW_DIR)/routed.def $(CONFIG) $(CONSTRAINTS))

$(ECO_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef: $(FLOW_DIR)/eco_signoff.sum
	$(SIGNOFF) run $(CONFIG) --only parasitics -D layout=routed --out $(ECO_SIGNOFF_DIR) -j $(THREADS)

# Repair of slew, setup and hold on that extraction, and the final layout
$(FLOW_DIR)/eco.sum: $(FLOW_DIR)/route.sum content-changed
	$(call content_sum,$(FLOW_DIR)/route.sum $(LAYOUT_COMMON) flow/procs.tcl flow/eco.tcl)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/eco.sum \
		$(ECO_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef | $(FLOW_DIR)/routed.odb
	ECO_PARASITICS=$(ECO_SIGNOFF_DIR)/parasitics \
		$(call layout_stage_command,eco,$(FLOW_DIR)/routed.odb,$(FLOW_DIR)/final.odb,flow/eco.tcl)

route: $(FLOW_DIR)/final.odb doc/congestion$(DOC_SUFFIX).png

# GDS from the routed DEF with the cells' layouts, a seal ring and fill in the top cell. The seal
# ring's PCell lays its length parameter along x, so the die's width goes in as its height. The
# kit's fill script takes over half an hour for Activ on a die of this size, so flow/fill.py fills
# every layer in tiles instead.
KLAYOUT ?= klayout
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS = $(KLAYOUT_TECH)/tech/scripts
GDS_DIR = $(FLOW_DIR)/gds

$(FLOW_DIR)/gds.sum: $(FLOW_DIR)/final.def content-changed
	$(call content_sum,$(FLOW_DIR)/final.def flow/stream_gds.py flow/fill.py)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.sum
	@echo "gds: $@ from $(FLOW_DIR)/final.def"
	mkdir -p $(GDS_DIR)
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd def_file=$(FLOW_DIR)/final.def -rd platform_dir=$(VIEWS) \
		-rd output=$(GDS_DIR)/streamed.gds -rd die_file=$(GDS_DIR)/die_size.txt \
		> $(GDS_DIR)/stream.log 2>&1 || { tail -20 $(GDS_DIR)/stream.log; exit 1; }
	@grep '^stream: wrote' $(GDS_DIR)/stream.log
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
		-rd input=$(GDS_DIR)/streamed.gds -rd output=$(GDS_DIR)/sealed.gds \
		-rd width=$$(cut -d' ' -f2 $(GDS_DIR)/die_size.txt) -rd height=$$(cut -d' ' -f1 $(GDS_DIR)/die_size.txt) \
		> $(GDS_DIR)/sealring.log 2>&1 || { tail -20 $(GDS_DIR)/sealring.log; exit 1; }
	$(KLAYOUT) -b -r flow/fill.py -rd input=$(GDS_DIR)/sealed.gds -rd output=$@ -rd macros="$(SRAM_MASTERS)" \
		-rd threads=$(THREADS) > $(GDS_DIR)/fill.log 2>&1 || { tail -20 $(GDS_DIR)/fill.log; exit 1; }
	@grep '^fill: wrote' $(GDS_DIR)/fill.log
	@echo "gds: wrote $@"

gds: $(FLOW_DIR)/final.gds

# Picture of the routed die, with the decap in its own colour
picture-routed: $(FLOW_DIR)/final.def
	@echo "picture: doc/routed$(DOC_SUFFIX).png from $(FLOW_DIR)/final.def"
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def_file=$(FLOW_DIR)/final.def -rd lef_dir=$(VIEWS)/lef \
		-rd output=doc/routed$(DOC_SUFFIX).png -rd width=1000

# Floorplan check with utilization by region, and the nets through the north-west corridor, on the routed layout
SRAM_LEFS = $(foreach sram,$(SRAM_MASTERS),$(VIEWS)/lef/$(sram).lef)
check-routed: $(FLOW_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py --routed $(FLOW_DIR)/final.def
	$(PYTHON) scripts/corridor_nets.py $(FLOW_DIR)/final.def --lef $(SRAM_LEFS)

# Pad map of the frozen outline, from the routed layout
doc/pad_map$(DOC_SUFFIX).rst: $(FLOW_DIR)/final.def scripts/pad_map.py
	$(PYTHON) scripts/pad_map.py $(FLOW_DIR)/final.def $@

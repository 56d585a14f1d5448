# Tool commands

THREADS ?= 4
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow

# Timing views of the kit as the flow's platform holds them
VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTERS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SLOW_STDCELL_LIB = $(VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAM_LIBS = $(foreach sram,$(SRAM_MASTERS),$(VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)

# Synthesis

GATESYN ?= gatesyn

# The platform's pad library lacks the analog pad, so synthesis reads the kit's own
KIT_IO_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Synthesize RTL_SOURCES at FB_TAPS into SYNTH_OUT
SYNTH_RUN = KIT_IO_LIB=$(KIT_IO_LIB) SRAM_MASTERS="$(SRAM_MASTERS)" THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl

# Layout

LAYPNR ?= laypnr

# Options of the layout tool's own, which the flow's stages read after their settings
PNR_HOOKS = tools/layout_hooks.tcl

# Run one stage script of the flow, logging to the file given
PNR_RUN = LAYOUT_HOOKS=$(PNR_HOOKS) $(LAYPNR) -threads $(THREADS) -no_splash -exit -log

# Warnings by which the timer tells of a constraint that names nothing
PNR_SDC_MISSES = \[WARNING STA-[0-9]+\] .*( not found| does nothing|there is no clock)

# Warning by which the global router tells of a clock net routed without its non-default rule
PNR_RULE_DROPS = \[WARNING GRT-0273\]

# Simulation

POPPY ?= poppy

# Equivalence

EQCHECK ?= eqcheck
EQCHECK_DIR ?= $(BUILD)/eqcheck
EQCHECK_WALL = 900

# Prove the placed netlist equal to the RTL. The checker refuses links and inputs in its own folder,
# so it runs in the real folder with its inputs one folder below. It takes the pads' Liberty views
# for boxes, which would hide the scan enable's constant behind its pad, so both designs read the
# pads as the wires of eqcheck_pads.v instead. The stages of synthesis hold the pads as cells, so
# the checker could not read them as hints, and the proof runs without them.
.PHONY: equivalence
equivalence: $(FLOW_DIR)/place.v $(SYNTH_DIR)/moorcroft_dfe.v
	@echo "equivalence: placed netlist against the RTL"
	rm -rf $(EQCHECK_DIR)/inputs
	mkdir -p $(EQCHECK_DIR)/inputs
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(FLOW_DIR)/place.v tools/eqcheck_pads.v \
		$(EQCHECK_DIR)/inputs/
	tclsh tools/eqcheck_job.tcl $(EQCHECK_DIR)/job.yaml $(EQCHECK_WALL) $(THREADS) \
		$(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIBS)
	cd "$$(cd $(EQCHECK_DIR) && pwd -P)" && $(EQCHECK) --config job.yaml
	@echo "equivalence: equivalent"

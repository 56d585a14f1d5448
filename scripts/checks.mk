# Checks outside sign-off

include tools/sim.mk

PYTHON ?= python3
FLOW_DIR ?= $(BUILD)/flow
CHECKS_DIR = $(BUILD)/checks

# Kit models and sources
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS = $(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	tests/bondpad_70x70.v
CHECK_SRAM_64 = $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
BIST_FAULT_MODELS = $(filter-out %/RM_IHPSG13_1P_256x64_c2_bm_bist.v,$(CHECK_MODELS)) \
	tests/sram_64x64_fault.sv tests/sram_256x64_fault.sv
CHECK_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

# The final netlist once it exists, else the placed one
CHECK_NETLIST = $(firstword $(wildcard $(FLOW_DIR)/final.v) $(FLOW_DIR)/place.v)
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_CHAIN_LIST ?= $(FLOW_DIR)/reports/scan_chains.txt

# Current files of sign-off's ir check and the routed DEF they belong to
CURRENT_DIR ?= $(BUILD)/signoff/ir
CURRENT_DEF ?= $(FLOW_DIR)/final.def
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Run one testbench and pass it only on a clean exit with its pass line: top, sources, log, plusargs, pass line
define check_run
	@echo "$(1): $(3)"
	@$(call four_state_run,$(1),$(2),$(3),$(4)) || { grep -v warning $(3) | tail -12; exit 1; }
	@grep -qx "$(5)" $(3) || { grep -v warning $(3) | tail -12; echo "$(1): no $(5) in $(3)"; exit 1; }
	@grep -v warning $(3) | grep -v "^$(5)" | tail -2
endef

.PHONY: xcheck xcheck-plant bist-netlist bist-mutants scan-sim current-density current-density-test

# Unknown levels after reset, on the RTL and on the netlist
xcheck:
	@mkdir -p $(CHECKS_DIR)
	$(call check_run,xcheck_tb,$(CHECK_MODELS) $(CHECK_SRAM_64) $(CHECK_RTL) tests/xcheck_tb.sv,$(CHECKS_DIR)/xcheck_rtl.log,,XCHECK PASS)
	@echo "xcheck: netlist $(CHECK_NETLIST)"
	$(call check_run,xcheck_tb,$(CHECK_MODELS) $(CHECK_SRAM_64) $(CHECK_NETLIST) tests/xcheck_tb.sv,$(CHECKS_DIR)/xcheck_netlist.log,,XCHECK PASS)

# The same bench on a copy of the RTL whose lock register is never assigned must fail
PLANT_DIR = $(CHECKS_DIR)/plant
xcheck-plant:
	@rm -rf $(PLANT_DIR) && mkdir -p $(PLANT_DIR)/rtl
	@cp $(CHECK_RTL) $(PLANT_DIR)/rtl/
	@sed -i '/^ *lock <= /d' $(PLANT_DIR)/rtl/dfe_step_ctrl.sv
	@echo "xcheck-plant: lock of dfe_step_ctrl left undriven in $(PLANT_DIR)/rtl"
	@if $(call four_state_run,xcheck_tb,$(CHECK_MODELS) $(CHECK_SRAM_64) $(addprefix $(PLANT_DIR)/,$(CHECK_RTL)) tests/xcheck_tb.sv,$(PLANT_DIR)/xcheck.log,); then \
		echo "xcheck-plant: the bench passed the planted fault"; exit 1; fi
	@grep "FAIL" $(PLANT_DIR)/xcheck.log | head -1
	@grep -q "unknown control output.*out_lock x" $(PLANT_DIR)/xcheck.log || { echo "xcheck-plant: failed for another reason"; exit 1; }
	@echo "xcheck-plant: caught"

# Run the BIST bench with one stuck bit and check that exactly one SRAM took it: sources, log, instance,
# word, bit, stuck value, expected BIST_FAIL_MAP
define bist_fault_run
	$(call check_run,bist_tb,$(1),$(2),'+sram_fault=$(3)' +sram_fault_word=$(4) +sram_fault_bit=$(5) +sram_fault_value=$(6) +expect_map=$(7),BIST PASS)
	@test "$$(grep -c '^sram: .* stuck at' $(2))" = 1 || { echo "bist_tb: $(3) names no SRAM or more than one"; exit 1; }

endef

# Stuck bits of bist-netlist, one run for each SRAM of the level: log name, instance, word, bit, stuck
# value, expected BIST_FAIL_MAP. Feedback slice s sets bit 2 + s, the capture SRAM bit 15.
BIST_FAULTS_128 = ff0:g_ff[0]:0:0:0:0001 ff1:g_ff[1]:63:63:1:0002 fb0:g_fb[0]:9:12:0:0004 fb1:g_fb[1]:21:37:0:0008 \
	fb2:g_fb[2]:40:50:1:0010 fb3:g_fb[3]:55:1:0:0020 capture:u_capture:200:29:0:8000
BIST_FAULTS_192 = $(filter-out capture:%,$(BIST_FAULTS_128)) fb4:g_fb[4]:33:5:1:0040 fb5:g_fb[5]:62:44:0:0080 \
	$(filter capture:%,$(BIST_FAULTS_128))
BIST_FAULTS = $(BIST_FAULTS_$(FB_TAPS))
BIST_NETLIST_SOURCES = $(BIST_FAULT_MODELS) $(CHECK_NETLIST) tests/bist_tb.sv
bist_fault = $(call bist_fault_run,$(BIST_NETLIST_SOURCES),$(CHECKS_DIR)/bist_fault_$(word 1,$(1)).log,$(word 2,$(1)),$(word 3,$(1)),$(word 4,$(1)),$(word 5,$(1)),$(word 6,$(1)))

# Memory BIST on the netlist, with good SRAMs and then with a stuck bit in each SRAM in turn
bist-netlist:
	@test -n "$(BIST_FAULTS)" || { echo "bist-netlist: no stuck bits listed for $(FB_TAPS) feedback taps"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@echo "bist-netlist: $(CHECK_NETLIST), $(words $(BIST_FAULTS)) SRAMs"
	@test "$$(grep -cE '^\s*RM_IHPSG13_1P_\w+ ' $(CHECK_NETLIST))" = $(words $(BIST_FAULTS)) || { \
		echo "bist-netlist: $(CHECK_NETLIST) does not hold the $(words $(BIST_FAULTS)) SRAMs of $(FB_TAPS) feedback taps"; exit 1; }
	$(call check_run,bist_tb,$(CHECK_MODELS) $(CHECK_SRAM_64) $(CHECK_NETLIST) tests/bist_tb.sv,$(CHECKS_DIR)/bist_good.log,,BIST PASS)
	$(foreach fault,$(BIST_FAULTS),$(call bist_fault,$(subst :, ,$(fault))))

# Plant one change in a copy of the RTL, run the BIST bench on it and require a failure with the given
# message: name, sed commands run in the copy, plusargs, message
MUTANT_DIR = $(CHECKS_DIR)/bist_mutants
MUTANT_RTL = $(addprefix $(MUTANT_DIR)/$(1)/,$(CHECK_RTL))

define bist_mutant
	@rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)/rtl
	@cp $(CHECK_RTL) $(MUTANT_DIR)/$(1)/rtl/
	@cd $(MUTANT_DIR)/$(1)/rtl && $(2)
	@diff -r rtl $(MUTANT_DIR)/$(1)/rtl > $(MUTANT_DIR)/$(1)/change.diff; test $$? = 1 || { \
		echo "bist-mutants: $(1) changed nothing in the copy"; exit 1; }
	@echo "bist-mutants: $(1): $(MUTANT_DIR)/$(1)/bist.log"
	@if $(call four_state_run,bist_tb,$(BIST_FAULT_MODELS) $(call MUTANT_RTL,$(1)) tests/bist_tb.sv,$(MUTANT_DIR)/$(1)/bist.log,$(3)); then \
		grep -v warning $(MUTANT_DIR)/$(1)/bist.log | tail -4; echo "bist-mutants: $(1) passed the bench"; exit 1; fi
	@grep -qF "FAIL $(4)" $(MUTANT_DIR)/$(1)/bist.log || { grep -v warning $(MUTANT_DIR)/$(1)/bist.log | tail -4; \
		echo "bist-mutants: $(1) failed for another reason than: $(4)"; exit 1; }
	@echo "bist-mutants: $(1) caught: $(4)"

endef

# The changes. Each coefficient SRAM mutant takes a parameter, so that only one slice's wrapper changes.
SRAM_64_MUTANT = sed -i "s/^module dfe_sram_64x64 (/module dfe_sram_64x64 \#(parameter bit MUTANT = 1'b0) (/" dfe_sram_64x64.sv
FF0_BIST_MEN = $(SRAM_64_MUTANT) && \
	sed -i "s/local_bist_men <= bist_men;/local_bist_men <= MUTANT ? 1'b0 : bist_men;/" dfe_sram_64x64.sv && \
	sed -i "s/dfe_sram_64x64 u_sram (/dfe_sram_64x64 \#(.MUTANT(SLICE == 0)) u_sram (/" dfe_ff_slice.sv
FB1_BIST_EN = $(SRAM_64_MUTANT) && \
	sed -i "s/local_bist_en <= bist_en;/local_bist_en <= MUTANT ? 1'b0 : bist_en;/" dfe_sram_64x64.sv && \
	sed -i "s/dfe_sram_64x64 u_sram (/dfe_sram_64x64 \#(.MUTANT(SLICE == 1)) u_sram (/" dfe_fb_slice.sv
CAPTURE_BIST_WEN = sed -i "s/local_bist_wen <= .*;/local_bist_wen <= 1'b1;/" dfe_sram_256x64.sv
FLUSH_SHORT = sed -i "s/if (guard_count == 3'd5) begin/if (guard_count == 3'd4) begin/" dfe_mbist.sv

# Wrapper mutants that only a faulty SRAM shows, and a run time one cycle short, on copies of the RTL
bist-mutants:
	@mkdir -p $(MUTANT_DIR)
	$(call bist_fault_run,$(BIST_FAULT_MODELS) $(CHECK_RTL) tests/bist_tb.sv,$(MUTANT_DIR)/ff0.log,g_ff[0],21,37,0,0001)
	$(call bist_fault_run,$(BIST_FAULT_MODELS) $(CHECK_RTL) tests/bist_tb.sv,$(MUTANT_DIR)/fb1.log,g_fb[1],21,37,0,0008)
	$(call bist_fault_run,$(BIST_FAULT_MODELS) $(CHECK_RTL) tests/bist_tb.sv,$(MUTANT_DIR)/capture.log,u_capture,200,29,0,8000)
	$(call bist_mutant,ff0_bist_men,$(FF0_BIST_MEN),'+sram_fault=g_ff[0]' +expect_map=0001,bist_fail 0 at bist_done)
	$(call bist_mutant,fb1_bist_en,$(FB1_BIST_EN),'+sram_fault=g_fb[1]' +expect_map=0008,bist_fail 0 at bist_done)
	$(call bist_mutant,capture_bist_wen,$(CAPTURE_BIST_WEN),'+sram_fault=u_capture' +expect_map=8000,bist_fail 0 at bist_done)
	$(call bist_mutant,flush_short,$(FLUSH_SHORT),,bist_done rose 2576 clk_core cycles after bist_mode)
	@echo "bist-mutants: every change caught"

# Scan shift through every chain and capture on one clock at a time, on the stitched netlist
scan-sim:
	@mkdir -p $(CHECKS_DIR)/scan
	@test -f $(SCAN_NETLIST) -a -f $(SCAN_CHAIN_LIST) || { \
		echo "scan-sim: $(SCAN_NETLIST) or $(SCAN_CHAIN_LIST) is missing, so the chains cannot be simulated"; exit 1; }
	$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) --hex $(CHECKS_DIR)/scan/chains.hex \
		--report $(CHECKS_DIR)/scan/chains.txt
	$(call check_run,scan_tb,$(CHECK_MODELS) $(CHECK_SRAM_64) $(SCAN_NETLIST) tests/scan_tb.sv,$(CHECKS_DIR)/scan/scan.log,+chains=$(CHECKS_DIR)/scan/chains.hex,SCAN PASS)

# Current density of the supply wires and vias, from the current files of sign-off's ir check
current-density:
	@test -f $(CURRENT_DIR)/VDD.current.csv -a -f $(CURRENT_DIR)/VSS.current.csv -a -f $(CURRENT_DEF) || { \
		echo "current-density: no current files in $(CURRENT_DIR) or no $(CURRENT_DEF)"; exit 1; }
	$(PYTHON) scripts/check_current.py --def $(CURRENT_DEF) --lef $(TECH_LEF) --currents $(CURRENT_DIR) \
		--report $(CHECKS_DIR)/current_density.txt

# The script on a small grid, within the limit and with one Metal5 strap over it
current-density-test:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_current.py --def tests/cases/current/grid.def --lef $(TECH_LEF) \
		--currents tests/cases/current/pass > $(CHECKS_DIR)/current_pass.txt
	@tail -1 $(CHECKS_DIR)/current_pass.txt
	@if $(PYTHON) scripts/check_current.py --def tests/cases/current/grid.def --lef $(TECH_LEF) \
		--currents tests/cases/current/over > $(CHECKS_DIR)/current_over.txt; then \
		echo "current-density-test: the planted strap passed"; exit 1; fi
	@tail -1 $(CHECKS_DIR)/current_over.txt

# Five worst setup paths at the slow corner and hold paths at the fast corner in func and bist, on
# sign-off's extraction of the final layout, one session for each mode and corner
WORST_PATHS_DIR = $(CHECKS_DIR)/worst_paths
WORST_PATHS_SPEF_DIR ?= $(BUILD)/signoff/parasitics
WORST_PATHS_RUNS = func:setup:slow_1p08V_125C func:hold:fast_1p32V_m40C bist:setup:slow_1p08V_125C \
	bist:hold:fast_1p32V_m40C

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(WORST_PATHS_DIR)
	@for run in $(WORST_PATHS_RUNS); do \
		IFS=: read mode check corner <<< "$$run"; \
		report=$(WORST_PATHS_DIR)/$${mode}_$${check}_$${corner}.txt; \
		WORST_PATHS_DB=$(FLOW_DIR)/final.odb WORST_PATHS_SPEF=$(WORST_PATHS_SPEF_DIR)/$$corner.spef \
			WORST_PATHS_MODE=$$mode WORST_PATHS_CORNER=$$corner WORST_PATHS_CHECK=$$check WORST_PATHS_REPORT=$$report \
			$(PNR_RUN) $${report%.txt}.log scripts/worst_paths.tcl > /dev/null 2>&1 || { \
			grep -v '^\[' $${report%.txt}.log | tail -5; echo "worst-paths: $$mode $$check at $$corner failed"; exit 1; }; \
		grep -q '^worst-paths: wrote' $${report%.txt}.log || { echo "worst-paths: no report for $$run"; exit 1; }; \
		echo "worst-paths: $$mode $$check at $$corner"; grep -v '^#' $$report; \
	done

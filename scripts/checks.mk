# Checks outside sign-off

include tools/sim.mk

PYTHON ?= python3
FLOW_DIR ?= build/flow
CHECKS_DIR = build/checks

# Kit models and sources
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS = $(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	tests/bondpad_70x70.v
CHECK_SRAM_64 = $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
CHECK_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The final netlist once it exists, else the placed one
CHECK_NETLIST = $(firstword $(wildcard $(FLOW_DIR)/final.v) $(FLOW_DIR)/place.v)
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_CHAIN_LIST ?= $(FLOW_DIR)/reports/scan_chains.txt

# Current files of sign-off's ir check and the routed DEF they belong to
CURRENT_DIR ?= build/signoff/ir
CURRENT_DEF ?= $(FLOW_DIR)/final.def
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Run one testbench and pass it only on a clean exit with its pass line: top, sources, log, plusargs, pass line
define check_run
	@echo "$(1): $(3)"
	@$(call four_state_run,$(1),$(2),$(3),$(4)) || { grep -v warning $(3) | tail -12; exit 1; }
	@grep -qx "$(5)" $(3) || { grep -v warning $(3) | tail -12; echo "$(1): no $(5) in $(3)"; exit 1; }
	@grep -v warning $(3) | grep -v "^$(5)" | tail -2
endef

.PHONY: xcheck xcheck-plant bist-netlist scan-sim current-density current-density-test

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

# Memory BIST on the netlist, with good SRAMs and with a stuck bit in FB SRAM 1 (BIST_FAIL_MAP bit 3)
bist-netlist:
	@mkdir -p $(CHECKS_DIR)
	@echo "bist-netlist: $(CHECK_NETLIST)"
	$(call check_run,bist_tb,$(CHECK_MODELS) $(CHECK_SRAM_64) $(CHECK_NETLIST) tests/bist_tb.sv,$(CHECKS_DIR)/bist_good.log,,BIST PASS)
	$(call check_run,bist_tb,$(CHECK_MODELS) tests/sram_64x64_fault.sv $(CHECK_NETLIST) tests/bist_tb.sv,$(CHECKS_DIR)/bist_fault.log,+sram_fault=g_fb[1] +expect_map=0008,BIST PASS)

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

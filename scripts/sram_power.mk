# SRAM access power: the workload's SRAM accesses counted by a monitor, priced at the Liberty's
# access energies and set against sign-off's power engine

PYTHON ?= python3

SRAM_ACCESS_DIR = $(BUILD)/sram_access
SRAM_ACCESS_MONITOR = tests/sram_access_monitor.sv
SRAM_ACCESS_SCRIPT = scripts/sram_access_power.py
# Typical corner, which sign-off's power check uses
SRAM_ACCESS_LIBS = $(foreach sram,$(SRAM_MASTERS),--liberty $(VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
# Sign-off run whose power/instances.tsv gives the engine's figures. The table holds the engine's own
# figures without the configuration's macro_mw, which only the run's totals and supply currents hold.
SRAM_ACCESS_SIGNOFF ?= $(SIGNOFF_DIR)
SRAM_ACCESS_RUN ?= $(POWER_RUN)
SRAM_ACCESS_DOC ?= doc/sram_access$(DOC_SUFFIX).rst

# The workload of sign-off's power check, from the same bench, with every SRAM model holding the monitor
SRAM_ACCESS_SOURCES = $(CHECK_MODELS) $(CHECK_SRAM_64) -Irtl $(CHECK_RTL) tb/tb.sv $(SRAM_ACCESS_MONITOR)

.PHONY: sram-access-power sram-access-test

$(SRAM_ACCESS_DIR)/workload.log: $(CHECK_RTL) tb/tb.sv $(SRAM_ACCESS_MONITOR) $(wildcard $(CASES_DIR)/*)
	@mkdir -p $(SRAM_ACCESS_DIR)
	$(call check_run,tb,$(SRAM_ACCESS_SOURCES),$@.part,+test=workload +period_ns=7.299,BENCH PASS)
	@mv $@.part $@

# Counts, access power and the difference per instance; fails where the configuration's macro_mw
# is not the largest difference of its master
sram-access-power: $(SRAM_ACCESS_DIR)/workload.log
	$(PYTHON) $(SRAM_ACCESS_SCRIPT) --log $< $(SRAM_ACCESS_LIBS) \
		--instances $(SRAM_ACCESS_SIGNOFF)/power/instances.tsv --report $(SRAM_ACCESS_SIGNOFF)/report.json \
		--config $(CONFIG) --run $(SRAM_ACCESS_RUN) \
		--out $(SRAM_ACCESS_DIR)/access_power.tsv --doc $(SRAM_ACCESS_DOC)

# Known answer: one run of the memory BIST bench. March C- makes 5 reads and 5 writes a word, on
# A_BIST_CLK, over the 64 words of each coefficient SRAM (the collar skips addresses 64 to 255)
# and the 256 of the capture SRAM. The initialization pass after the reset and after BIST writes
# words 0 to 15 of every coefficient SRAM, so 32 writes on A_CLK there, and none in the capture
# SRAM. At 39.0507 and 50.4983 pJ (64x64) and 49.6340 and 63.4365 pJ (256x64, typical Liberty) over
# the bench's 47,018.700 ns, that is (320 x 39.0507 + 352 x 50.4983) / 47018.7 = 0.64383 mW and
# 1280 x (49.6340 + 63.4365) / 47018.7 = 3.07815 mW.
SRAM_ACCESS_KNOWN = \
	--expect 64x64:bist101=320 --expect 64x64:bist110=320 --expect 64x64:clk110=32 --expect 64x64:clk101=0 \
	--expect 64x64:bist_en=640 \
	--expect 256x64:bist101=1280 --expect 256x64:bist110=1280 --expect 256x64:clk110=0 --expect 256x64:clk101=0 \
	--expect 256x64:bist_en=2560 \
	--expect-mw RM_IHPSG13_1P_64x64_c2_bm_bist=0.64383 --expect-mw RM_IHPSG13_1P_256x64_c2_bm_bist=3.07815
SRAM_ACCESS_TEST = $(SRAM_ACCESS_DIR)/test

# Run the script on a copy of the BIST run's log and instance rows and require a failure with the message
define sram_access_bad
	@echo "sram-access-test: $(1)"
	@if $(PYTHON) $(SRAM_ACCESS_SCRIPT) --log $(2) $(SRAM_ACCESS_LIBS) --instances $(3) \
		--out $(SRAM_ACCESS_TEST)/bad.tsv > $(SRAM_ACCESS_TEST)/bad.log; then \
		echo "sram-access-test: passed $(1)"; exit 1; fi
	@grep "FAIL" $(SRAM_ACCESS_TEST)/bad.log | head -2
	@grep -q "FAIL .*$(4)" $(SRAM_ACCESS_TEST)/bad.log || { echo "sram-access-test: failed for another reason"; exit 1; }
endef

sram-access-test:
	@rm -rf $(SRAM_ACCESS_TEST) && mkdir -p $(SRAM_ACCESS_TEST)
	$(call check_run,bist_tb,$(CHECK_MODELS) $(CHECK_SRAM_64) -Irtl $(CHECK_RTL) tests/bist_tb.sv $(SRAM_ACCESS_MONITOR),$(SRAM_ACCESS_TEST)/bist.log,,BIST PASS)
	$(PYTHON) $(SRAM_ACCESS_SCRIPT) --log $(SRAM_ACCESS_TEST)/bist.log $(SRAM_ACCESS_LIBS) $(SRAM_ACCESS_KNOWN) \
		--out $(SRAM_ACCESS_TEST)/bist.tsv
	@# Instance rows in sign-off's layout, each at 0 W, from the known run's instances
	@( printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n'; \
		sed -n 's/^sram_access: [^.]*\.[^.]*\.\(.*\)\.u_access_monitor master=\([^ ]*\) .*/\1\t\2\t0\t0\t0\t0/p' \
		$(SRAM_ACCESS_TEST)/bist.log ) > $(SRAM_ACCESS_TEST)/instances.tsv
	@test "$$(wc -l < $(SRAM_ACCESS_TEST)/instances.tsv)" -gt 2
	$(PYTHON) $(SRAM_ACCESS_SCRIPT) --log $(SRAM_ACCESS_TEST)/bist.log $(SRAM_ACCESS_LIBS) \
		--instances $(SRAM_ACCESS_TEST)/instances.tsv --states 000,100,101,110 --out $(SRAM_ACCESS_TEST)/good.tsv \
		| tail -1
	@grep -v "u_capture" $(SRAM_ACCESS_TEST)/bist.log > $(SRAM_ACCESS_TEST)/no_line.log
	$(call sram_access_bad,a log without the capture SRAM's line,$(SRAM_ACCESS_TEST)/no_line.log,$(SRAM_ACCESS_TEST)/instances.tsv,u_core.u_capture.u_sram.u_macro: a row in .* but no monitor line)
	@grep -v "g_fb\[1\]" $(SRAM_ACCESS_TEST)/instances.tsv > $(SRAM_ACCESS_TEST)/no_row.tsv
	$(call sram_access_bad,instance rows without g_fb[1],$(SRAM_ACCESS_TEST)/bist.log,$(SRAM_ACCESS_TEST)/no_row.tsv,g_fb\[1\].u_slice.u_sram.u_macro: no row in)
	@sed '/g_ff\[0\]/s/clk111=0/clk111=1/' $(SRAM_ACCESS_TEST)/bist.log > $(SRAM_ACCESS_TEST)/state_111.log
	$(call sram_access_bad,one A_CLK edge in state 111,$(SRAM_ACCESS_TEST)/state_111.log,$(SRAM_ACCESS_TEST)/instances.tsv,1 A_CLK edges in state 111)
	@sed '/g_ff\[1\]/s/bistx=0/bistx=3/' $(SRAM_ACCESS_TEST)/bist.log > $(SRAM_ACCESS_TEST)/unknown.log
	$(call sram_access_bad,three A_BIST_CLK edges with an unknown enable,$(SRAM_ACCESS_TEST)/unknown.log,$(SRAM_ACCESS_TEST)/instances.tsv,3 A_BIST_CLK edges with an unknown enable)
	@sed '/g_fb\[0\]/s/clk101=0 //' $(SRAM_ACCESS_TEST)/bist.log > $(SRAM_ACCESS_TEST)/short_line.log
	$(call sram_access_bad,a line without its clk101 count,$(SRAM_ACCESS_TEST)/short_line.log,$(SRAM_ACCESS_TEST)/instances.tsv,fields \['clk101'\] missing)
	@echo "sram-access-test: the known answer holds and every bad input fails"

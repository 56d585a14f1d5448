# The kit's extra DRC rules on the final GDS

EXTRA_RULES_DIR = $(BUILD)/signoff_extra_rules
EXTRA_RULES_CONFIG = $(BUILD)/extra_rules.toml

.PHONY: extra-rules

# Time-outs of sign-off's tools are multiplied by this. The extra rules run on one core, and at the
# default of 3 their deck did not finish in 180 minutes on this die.
EXTRA_RULES_PATIENCE = 8

# Run sign-off's DRC alone with the extra rules, from a copy of the configuration that turns them on
extra-rules: $(FLOW_DIR)/final.gds
	{ echo "patience = $(EXTRA_RULES_PATIENCE)"; sed 's/^extra_rules = false/extra_rules = true/' $(CONFIG); } \
		> $(EXTRA_RULES_CONFIG)
	@grep -qx 'extra_rules = true' $(EXTRA_RULES_CONFIG) || { echo "extra-rules: the copy does not turn the rules on"; exit 1; }
	$(SIGNOFF) run $(EXTRA_RULES_CONFIG) --only drc --out $(EXTRA_RULES_DIR) -j $(JOBS) 2>&1 | tee $(EXTRA_RULES_DIR).log
	@grep -q "^SIGNOFF PARTIAL" $(EXTRA_RULES_DIR).log && grep -q "^PASS  drc" $(EXTRA_RULES_DIR).log

# Releases 1.0, 1.1 and 1.2

# Both releases are rebuilt from the tree of the commit that signed off release 1.1, in a folder
# of their own. That tree builds release 1.0 from synthesis to GDS and patches ECO 1 onto it.
RELEASE_1_1_COMMIT = 89c4b82d55b7288224fe46a1d1af8d36163b0a1f
OLD_RELEASES_DIR = build/releases_1_0_1_1
OLD_RELEASES_SRC = $(OLD_RELEASES_DIR)/src
OLD_RELEASES_THREADS = 4

# Final DEF checksums of the run recorded for release 1.1 (first 12 digits)
RELEASE_1_0_DEF_SUM = 7152a02b7d31
RELEASE_1_1_DEF_SUM = c93ff542d493

.PHONY: old-releases-src release-1.0-rebuild release-1.1-rebuild release-1.2-src release-1.2-rebuild

# Extract the tree once, with its build folder beside it
$(OLD_RELEASES_SRC)/Makefile:
	@echo "releases: tree of commit $(RELEASE_1_1_COMMIT) in $(OLD_RELEASES_SRC)"
	rm -rf $(OLD_RELEASES_SRC)
	mkdir -p $(OLD_RELEASES_SRC) $(OLD_RELEASES_DIR)/build
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(OLD_RELEASES_SRC)
	ln -s ../build $(OLD_RELEASES_SRC)/build

old-releases-src: $(OLD_RELEASES_SRC)/Makefile

# Compare one final DEF with its recorded checksum
define check_def_sum
	@sum=$$(sha256sum $(1) | cut -c1-12); \
	if [ "$$sum" = "$(2)" ]; then echo "releases: $(3) final DEF $$sum as recorded"; \
	else echo "releases: $(3) final DEF $$sum, recorded $(2)"; exit 1; fi
endef

# Release 1.0 to its GDS
release-1.0-rebuild: old-releases-src
	$(MAKE) -C $(OLD_RELEASES_SRC) gds THREADS=$(OLD_RELEASES_THREADS) JOBS=$(JOBS)
	$(call check_def_sum,$(OLD_RELEASES_DIR)/build/flow/final.def,$(RELEASE_1_0_DEF_SUM),release 1.0)

# Release 1.1 to its GDS, and its whole sign-off
release-1.1-rebuild: release-1.0-rebuild
	$(MAKE) -C $(OLD_RELEASES_SRC) step-floor-gds THREADS=$(OLD_RELEASES_THREADS) JOBS=$(JOBS)
	$(call check_def_sum,$(OLD_RELEASES_DIR)/build/step_floor/layout/final.def,$(RELEASE_1_1_DEF_SUM),release 1.1)
	$(MAKE) -C $(OLD_RELEASES_SRC) step-floor-signoff THREADS=$(OLD_RELEASES_THREADS) JOBS=$(JOBS)
	@echo "releases: release 1.0 and 1.1 rebuilt to their recorded DEFs, and release 1.1 signed off"

# Release 1.2 from the tree of the commit whose clean clone made its record run, at that run's
# thread count, since the placer and router repeat exactly only at a fixed count
RELEASE_1_2_COMMIT = bed47bbe01bdb80b9cbc9d7374fe88875f431478
RELEASE_1_2_DIR = build/release_1_2
RELEASE_1_2_SRC = $(RELEASE_1_2_DIR)/src
RELEASE_1_2_THREADS = 8
RELEASE_1_2_DEF_SUM = 4e936a135dd9

$(RELEASE_1_2_SRC)/Makefile:
	@echo "releases: tree of commit $(RELEASE_1_2_COMMIT) in $(RELEASE_1_2_SRC)"
	rm -rf $(RELEASE_1_2_SRC)
	mkdir -p $(RELEASE_1_2_SRC) $(RELEASE_1_2_DIR)/build
	git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2_SRC)
	ln -s ../build $(RELEASE_1_2_SRC)/build

release-1.2-src: $(RELEASE_1_2_SRC)/Makefile

# Release 1.2 to its GDS
release-1.2-rebuild: release-1.2-src
	$(MAKE) -C $(RELEASE_1_2_SRC) gds THREADS=$(RELEASE_1_2_THREADS) JOBS=$(JOBS)
	$(call check_def_sum,$(RELEASE_1_2_DIR)/build/flow/final.def,$(RELEASE_1_2_DEF_SUM),release 1.2)

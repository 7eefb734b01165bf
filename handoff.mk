# Hand-off views of every revision of every level

HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_OUT = $(HANDOFF)/$(REV)/$(LEVEL)
HANDOFF_FROM = $(call rev_build,$(LEVEL))

.PHONY: handoff handoff-build handoff-views

# Every level's views in every revision, the partitions first, as the top is built on theirs
handoff-build:
	$(foreach level,$(PARTITION_LEVELS),$(SUBMAKE) LEVEL=$(level) views &&) $(SUBMAKE) LEVEL=bfw_top views
	$(foreach level,$(SIGNOFF_LEVELS),$(SUBMAKE) LEVEL=$(level) b0-views &&) true
	$(foreach level,$(SIGNOFF_LEVELS),$(SUBMAKE) LEVEL=$(level) $(C0_BUILD_$(level)) &&) true
	$(SUBMAKE) d1-all
	$(SUBMAKE) e0-all

handoff: handoff-build
	$(foreach rev,$(SIGNOFF_REVISIONS),$(foreach level,$(SIGNOFF_LEVELS),\
		$(SUBMAKE) handoff-views REV=$(rev) LEVEL=$(level) &&)) true

# One level of one revision, from what is built. It builds nothing, so a missing view stops it. The SPEF
# comes once for each set of RC rules (final.spef where the kit has one, final.CORNER.spef where it has
# several), and each mode's constraints as the timer reads them on the routed level, so that they need no
# file of the project.
handoff-views:
	@rm -rf $(HANDOFF_OUT)
	@mkdir -p $(HANDOFF_OUT)
	cp $(HANDOFF_FROM)final.gds $(HANDOFF_OUT)/$(LEVEL).gds
	cp $(HANDOFF_FROM)$(LEVEL).lef $(HANDOFF_OUT)/$(LEVEL).lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_FROM)$(LEVEL).$(corner).lib $(HANDOFF_OUT)/$(LEVEL).$(corner).lib &&) true
	cp $(HANDOFF_FROM)final.v $(HANDOFF_OUT)/$(LEVEL).v
	for spef in $(HANDOFF_FROM)final*.spef; do cp $$spef $(HANDOFF_OUT)/$(LEVEL)$${spef#$(HANDOFF_FROM)final}; done
	@for mode in $(HANDOFF_MODES); do \
		LEVEL=$(LEVEL) CORNER=slow PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_SETUP=$(REV_SETUP_$(REV)) \
		DATABASE=$(HANDOFF_FROM)final.odb SPEF=$(call corner_spef,$(LEVEL),slow) SDC=$(call rev_sdc,$(LEVEL),$$mode) \
		OUT=$(HANDOFF_OUT)/$(LEVEL).$$mode.sdc \
		$(call time_session,scripts/handoff_sdc.tcl,$(HANDOFF)/$(REV).$(LEVEL).$$mode.sdc.log) || \
		{ echo "handoff: the $$mode constraints of $(LEVEL) $(REV) failed, see $(HANDOFF)/$(REV).$(LEVEL).$$mode.sdc.log"; exit 1; }; \
	done
	@ls $(HANDOFF_OUT)

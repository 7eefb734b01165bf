# C0 layout: the ECO on the routed B0 database of the vector partition, its views, layout and figures

# The run takes the flow's thread count unless C0_THREADS says otherwise. THREADS itself enters every A0 and
# B0 stage's input sum, so setting it on the command line would rebuild both layouts first.
C0_THREADS ?= $(THREADS)
$(C0)/synth.sum $(C0)/synth.v: private THREADS := $(C0_THREADS)

# Caps against each level's B0 layout: 1,000 cells added in the vector partition, which is 2.09% of its 47,840,
# and 1% moved; 1% added and moved at the top; none in the slices
C0_LIMITS_vector_partition := --added-limit 2.09 --added-most 1000 --moved-limit 1
C0_LIMITS_bfw_top := --added-limit 1 --moved-limit 1
C0_LIMITS_qr_slice := --added-limit 0 --moved-limit 0

ifeq ($(LEVEL),vector_partition)
C0_PATCH := $(C0)/patch
C0_PATCH_RTL = $(addprefix $(C0_SRC)/rtl/,common/bfw_pkg.sv vector/port_mute.sv vector/feed_mute.sv) flow/c0/mute_patch.sv
C0_PATCH_SDC := constraints/c0_mute_patch.sdc

# The new modules alone, so that the ECO copies their gates and leaves the standing read data path as it is
$(C0_PATCH)/synth.sum: $(C0_SRC)/applied FORCE
	@mkdir -p $(C0_PATCH)
	$(call inputs_sum,$@,$(C0_PATCH_RTL) tools/synth.tcl $(C0_PATCH_SDC))

$(C0_PATCH)/synth.v: $(C0_PATCH)/synth.sum
	@printf '%s\n' $(C0_PATCH_RTL) > $(C0_PATCH)/rtl.f
	@rm -rf $(C0_PATCH)/stages
	$(call synthesize,mute_patch,$(C0_PATCH)/rtl.f,$(C0_PATCH_SDC),$(C0_PATCH),,)

$(C0_PATCH)/synth.sum $(C0_PATCH)/synth.v: private THREADS := $(C0_THREADS)

C0_ECO_SETUP = $(B0_SETUP) $(C0_PATCH)/synth.v $(BUILD)/scan_stitch.chains

.PHONY: c0 c0-gds c0-views c0-report c0-equivalence

# The patch and B0's repair rounds on the routed B0 database, with fill, then extraction and the routed files
$(C0)/eco.sum: $(B0)/final.odb $(C0_PATCH)/synth.v FORCE
	$(call inputs_sum,$@,flow/c0/$(LEVEL).tcl $(C0_ECO_SETUP) $(B0)/final.odb $(B0)/final.spef)

$(C0)/eco.odb: $(C0)/eco.sum
	$(call layout,flow/c0/$(LEVEL).tcl,$(B0)/final.odb,$(C0)/eco)

$(C0)/final.sum: $(C0)/eco.odb FORCE
	$(call inputs_sum,$@,flow/eco/final.tcl $(B0_SETUP) $(C0)/eco.odb)

$(C0)/final.odb: $(C0)/final.sum
	$(call layout,flow/eco/final.tcl,$(C0)/eco.odb,$(C0)/final)

# Cells added, removed, resized and moved against B0, within the caps
$(C0)/changes.txt: $(C0)/final.odb scripts/own_checks/eco_changes.py
	$(PYTHON) scripts/own_checks/eco_changes.py $(LEVEL) $(B0)/final.def $(C0)/final.def --blocks $(BLOCKS_$(LEVEL)) \
		$(C0_LIMITS_$(LEVEL)) > $@.new; status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# The vector partition's own rules; the top's of the same names are in c0.mk
ifeq ($(LEVEL),vector_partition)
# Views for the top: B0's abstract, as pins and outline are frozen, and each corner's Liberty in a session of its own
$(C0)/$(LEVEL).lef: $(B0)/$(LEVEL).lef
	cp $< $@

$(C0)/views.sum: $(C0)/final.odb FORCE
	$(call inputs_sum,$@,flow/eco/views.tcl $(B0_SETUP) $(C0)/final.odb)

$(C0_LIBS): $(C0)/$(LEVEL).%.lib: $(C0)/views.sum
	$(call layout,flow/eco/views.tcl,$(C0)/final.odb,$(C0)/$(LEVEL).$*)

$(C0)/final.gds: $(C0)/final.odb scripts/merge_gds.py
	$(call merge_gds,$(C0)/final.def,$(MACRO_LEFS_$(LEVEL)),,$@)
endif

$(C0)/eco.sum $(C0)/eco.odb $(C0)/final.sum $(C0)/final.odb $(C0)/views.sum $(C0_LIBS): private THREADS := $(C0_THREADS)
$(C0)/eco.sum $(C0)/eco.odb $(C0)/final.sum $(C0)/final.odb $(C0)/views.sum $(C0_LIBS): private FLOW_SDC := $(B0_SDC)

# Sign-off's reference netlist: A0's synthesis with the patch joined as the ECO joins it. A fresh flat synthesis
# of the patched RTL builds the normalizer's unchanged multipliers other than A0 did, and sign-off's equivalence
# check then leaves 72 of their registers undecided.
$(C0)/eco_synth.v: $(BUILD)/synth.v $(C0_PATCH)/synth.v scripts/c0_patch_netlist.py
	$(PYTHON) scripts/c0_patch_netlist.py $(BUILD)/synth.v $(C0_PATCH)/synth.v $@

c0: $(C0)/final.odb $(C0)/changes.txt $(C0)/eco_synth.v
c0-gds: c0 $(C0)/final.gds
c0-views: c0-gds $(C0)/$(LEVEL).lef $(C0_LIBS)

# Figures of the run record: B0's and C0's timing and slew in each mode and corner with the B0 constraints, side
# by side, and the hold cells' share, the SLVT share, the changes and the rerouted nets of C0
c0-report: b0-report $(C0)/final.odb $(C0)/changes.txt
	@rm -f $(C0)/timing.*.rpt
	@for mode in $(B0_MODES); do for corner in $(B0_CORNERS); do \
		LEVEL=$(LEVEL) CORNER=$$corner MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/$(LEVEL).b0.$$mode.sdc \
		DATABASE=$(C0)/final.odb SPEF=$(C0)/final.spef REPORT=$(C0)/timing.$$mode.$$corner.rpt \
		$(call time_session,scripts/b0_timing.tcl,$(C0)/timing.$$mode.$$corner.log) || exit 1; \
	done; done
	@{ cat $(C0)/changes.txt; \
		echo "nets routed again: $$(grep -c . $(C0)/eco.rerouted)"; \
		$(PYTHON) scripts/own_checks/hold_share.py $(LEVEL) $(C0)/final.def --lef $(OWN_LEFS) --limit $(HOLD_SHARE_$(LEVEL)); \
		$(PYTHON) scripts/vt_share.py $(C0)/final.v $(SLVT_LIMIT_PCT) --level $(LEVEL) --blocks $(BLOCKS_$(LEVEL)); \
		echo "mode corner check b0 c0 c0_pin"; \
		for mode in $(B0_MODES); do for corner in $(B0_CORNERS); do \
			grep -E '^(setup|hold|data_slew|clock_slew) ' $(B0)/timing.$$mode.$$corner.rpt | \
			while read check slack pin rest; do \
				set -- $$(grep -E "^$$check " $(C0)/timing.$$mode.$$corner.rpt); \
				echo "$$mode $$corner $$check $$slack $$2 $$3"; \
			done; \
		done; done; } | tee $(C0)/summary.txt

# The hints: A0's synthesis stages, which the layout's standing gates come from, with the mute logic written
# into each. C0's own stages end in other multipliers in the normalizer, and the search then leaves 49 of
# their points undecided.
$(C0)/hints/ladder.txt: $(BUILD)/synth.v scripts/c0_patch_stages.py
	rm -rf $(C0)/hints
	$(PYTHON) scripts/c0_patch_stages.py $(BUILD)/stages $(C0)/hints

# The C0 netlist proved equal to the patched RTL, scan_en held low; the pass file is written on a proof alone
$(C0)/equivalence.pass: $(C0)/final.odb $(C0)/synth.v $(C0)/hints/ladder.txt
	$(call prove_equal,$(C0),final.v,$(C0)/hints)
	touch $@

$(C0)/equivalence.pass: private THREADS := $(C0_THREADS)

c0-equivalence: $(C0)/equivalence.pass
endif

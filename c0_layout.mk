# C0 layout: the ECO on the routed B0 database of the vector partition, its views, layout and figures

# The run takes the flow's thread count unless C0_THREADS says otherwise. THREADS itself enters every A0 and
# B0 stage's input sum, so setting it on the command line would rebuild both layouts first.
C0_THREADS ?= $(THREADS)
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

C0_SETUP = $(B0_SETUP) $(C0_PATCH)/synth.v $(BUILD)/scan_stitch.chains

.PHONY: c0 c0-gds c0-views c0-report c0-scan-shift

# The patch and B0's repair rounds on the routed B0 database, with fill, then extraction and the routed files
$(C0)/eco.sum: $(B0)/final.odb $(C0_PATCH)/synth.v FORCE
	$(call inputs_sum,$@,flow/c0/$(LEVEL).tcl $(C0_SETUP) $(B0)/final.odb $(B0)/final.spef)

$(C0)/eco.odb: $(C0)/eco.sum
	$(call layout,flow/c0/$(LEVEL).tcl,$(B0)/final.odb,$(C0)/eco)

$(C0)/final.sum: $(C0)/eco.odb FORCE
	$(call inputs_sum,$@,flow/eco/final.tcl $(B0_SETUP) $(C0)/eco.odb)

$(C0)/final.odb: $(C0)/final.sum
	$(call layout,flow/eco/final.tcl,$(C0)/eco.odb,$(C0)/final)

$(C0)/eco.sum $(C0)/eco.odb $(C0)/final.sum $(C0)/final.odb: private THREADS := $(C0_THREADS)
$(C0)/eco.sum $(C0)/eco.odb $(C0)/final.sum $(C0)/final.odb: private FLOW_SDC := $(B0_SDC)

# Scan shift through the C0 chains, the row registers among them
c0-scan-shift: $(C0)/final.odb
	$(call scan_shift,$(LEVEL),$(CHECK_OUT)/scan_shift/c0/$(LEVEL),$(C0)/final.v,$(C0)/eco.chains,\
		$(SCAN_MACROS_$(LEVEL)),$(SCAN_HOLD_$(LEVEL)),$(SCAN_CHAINS_$(LEVEL)),--after-chains)

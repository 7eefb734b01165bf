# D0: spare groups in every level, an ECO on each level's routed C0 database

D0 := $(BUILD)/d0
D0_THREADS ?= $(THREADS)
D0_SETUP := flow/d0/setup.tcl flow/d0/views_d0.tcl flow/eco/common.tcl tools/eco_steps.tcl $(SETUP) $(FLOW_SDC) \
	constraints/b0_stepping.sdc $(B0_SDC)
D0_VIEWS_bfw_top := $(foreach level,$(B0_PARTITIONS),build/$(level)/d0/$(level).lef \
	build/$(level)/d0/$(level).slow.lib build/$(level)/d0/$(level).typical.lib build/$(level)/d0/$(level).fast.lib)
D0_GDS_bfw_top := $(foreach level,$(B0_PARTITIONS),build/$(level)/d0/final.gds)
D0_MACRO_LEFS_bfw_top := $(foreach level,$(B0_PARTITIONS),build/$(level)/d0/$(level).lef)
D0_LIBS := $(foreach corner,slow typical fast,$(D0)/$(LEVEL).$(corner).lib)

# Spare groups: a 17.5 um reach over the level, 12.5 um over its control logic, which leaves 2.5 um for a
# group's own width inside the 20 um that every standing cell must have. Caps: 2% of a partition's cells
# and 8% of the top's own.
D0_GROUP_CELLS := 13
D0_REACH := 17.5
D0_CONTROL_REACH := 12.5
D0_SPARE_MOST_qr_slice := 2
D0_SPARE_MOST_vector_partition := 2
D0_SPARE_MOST_bfw_top := 8
D0_CONTROL_qr_slice := 'u_sequencer\.[a-z_]+(\\\[\d+\\\])?\$$'
D0_CONTROL_vector_partition := 'u_jobs\.' 'u_stacker\.(?!group_data_q|lambda_q|feed_data_q)'
D0_CONTROL_bfw_top := 'u_cfg_decoder\.' 'u_dispatcher\.' 'u_output_merge\.'
# The routed layout that takes the spares: C0's. E0's work tree has no C0 stage and sets D0_BASE_REV = b0.
D0_BASE_REV ?= c0
D0_BASE = $(if $(filter b0,$(D0_BASE_REV)),$(B0),$(C0))
D0_BASE_CHAINS = $(if $(filter b0,$(D0_BASE_REV)),$(BUILD),$(C0))/scan_stitch.chains
D0_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEFS_$(LEVEL))

.PHONY: d0 d0-gds d0-views d0-all

$(D0)/:
	mkdir -p $@

D0_SITES_ARGS = $(LEVEL) $(D0_BASE)/final.def --lef $(D0_LEFS) --blocks $(BLOCKS_$(LEVEL)) --reach $(D0_REACH) \
	--control-reach $(D0_CONTROL_REACH) --control $(D0_CONTROL_$(LEVEL)) --group-cells $(D0_GROUP_CELLS) \
	--most-pct $(D0_SPARE_MOST_$(LEVEL))

# The sites are chosen again when the C0 layout, the script or its settings change.
$(D0)/sites.sum: $(D0_BASE)/final.def FORCE | $(D0)/
	$(file >$@.new,$(D0_SITES_ARGS))
	@sha256sum scripts/spare_sites.py $(D0_BASE)/final.def >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(D0)/sites.txt: $(D0)/sites.sum
	$(PYTHON) scripts/spare_sites.py $(D0_SITES_ARGS) --out $@.new && mv $@.new $@

$(D0)/eco.sum: $(D0_BASE)/final.odb $(D0)/sites.txt $(D0_VIEWS_$(LEVEL)) FORCE
	$(call inputs_sum,$@,flow/d0/spares.tcl $(D0_SETUP) $(D0_VIEWS_$(LEVEL)) $(D0)/sites.txt $(D0_BASE)/final.odb $(D0_BASE)/final.spef)

$(D0)/eco.odb: $(D0)/eco.sum
	$(call layout,flow/d0/spares.tcl,$(D0_BASE)/final.odb,$(D0)/eco)

$(D0)/final.sum: $(D0)/eco.odb FORCE
	$(call inputs_sum,$@,flow/d0/final.tcl flow/eco/final.tcl $(D0_SETUP) $(D0_VIEWS_$(LEVEL)) $(D0)/eco.odb)

$(D0)/final.odb: $(D0)/final.sum
	$(call layout,flow/d0/final.tcl,$(D0)/eco.odb,$(D0)/final)

# Chains: the spares join none, so C0's stand
$(D0)/scan_stitch.chains: $(D0_BASE_CHAINS)
	@mkdir -p $(D0)
	cp -p $< $@

# Views: C0's abstract, as pins and outline are frozen, and each corner's Liberty in a session of its own
$(D0)/$(LEVEL).lef: $(D0_BASE)/$(LEVEL).lef
	cp -p $< $@

$(D0)/views.sum: $(D0)/final.odb FORCE
	$(call inputs_sum,$@,flow/d0/views.tcl flow/eco/views.tcl $(D0_SETUP) $(D0_VIEWS_$(LEVEL)) $(D0)/final.odb)

$(D0_LIBS): $(D0)/$(LEVEL).%.lib: $(D0)/views.sum
	$(call layout,flow/d0/views.tcl,$(D0)/final.odb,$(D0)/$(LEVEL).$*)

$(D0)/final.gds: $(D0)/final.odb scripts/merge_gds.py $(D0_GDS_$(LEVEL))
	$(call merge_gds,$(D0)/final.def,$(or $(D0_MACRO_LEFS_$(LEVEL)),$(MACRO_LEFS_$(LEVEL))),$(D0_GDS_$(LEVEL)),$@)

$(D0)/eco.sum $(D0)/eco.odb $(D0)/final.sum $(D0)/final.odb $(D0)/views.sum $(D0_LIBS): private THREADS := $(D0_THREADS)
$(D0)/eco.sum $(D0)/eco.odb $(D0)/final.sum $(D0)/final.odb $(D0)/views.sum $(D0_LIBS): private FLOW_SDC := $(B0_SDC)

d0: $(D0)/final.odb $(D0)/scan_stitch.chains
d0-gds: d0 $(D0)/final.gds
d0-views: d0-gds $(D0)/$(LEVEL).lef $(D0_LIBS)

# Partitions first, as the top's ECO times them by their D0 views
d0-all: $(D0_BASE_REV)-all
	$(foreach level,$(SIGNOFF_LEVELS),$(SUBMAKE) LEVEL=$(level) d0-views &&) true

# Each level's D0 netlist proved equal to its C0 netlist, register by register; the pass file is written on a
# proof alone
D0_BLOCK_LIBS_qr_slice = $(MACRO_LIBS_qr_slice)
D0_BLOCK_LIBS_vector_partition = $(MACRO_LIBS_vector_partition)
D0_BLOCK_LIBS_bfw_top = $(foreach level,$(B0_PARTITIONS),build/$(level)/d0/$(level).slow.lib)
$(D0)/equivalence.pass: $(D0)/final.odb $(D0_BASE)/final.v
	$(call prove_netlists_equal,$(D0)/netlist_proof,$(D0_BASE)/final.v,$(D0)/final.v,$(D0_BLOCK_LIBS_$(LEVEL))) || \
		{ tail -1 $(D0)/netlist_proof.log; exit 1; }
	@tail -1 $(D0)/netlist_proof.log | sed 's/^NETLIST EQUIVALENCE \([A-Z]*\):/D0 EQUIVALENCE \1 $(LEVEL):/'
	touch $@

$(D0)/equivalence.pass: private THREADS := $(D0_THREADS)

.PHONY: d0-equivalence
d0-equivalence: $(D0)/equivalence.pass

# E0: the repairs of the decoder's held decision and of the weight product's rounding, laid out anew

E0_SRC := build/e0/src
# Applied in this order after C0's and D1's patches
E0_PATCHES := $(wildcard $(foreach part,rtl model tb cases,eco/e0/$(part).patch))

.PHONY: e0-source

# The copy is D1's copy with the E0 patches on top, so its sum is D1's with theirs added.
build/e0/source.sum: $(D1_SRC)/applied FORCE
	@mkdir -p build/e0
	@cp build/d1/source.sum $@.new
	@$(if $(E0_PATCHES),sha256sum $(E0_PATCHES) >> $@.new,true)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E0_SRC)/applied: build/e0/source.sum
	rm -rf $(E0_SRC) && mkdir -p $(E0_SRC)/tests
	cp -r $(addprefix $(D1_SRC)/,rtl model tb) $(E0_SRC)/ && cp -r $(D1_SRC)/tests/cases $(E0_SRC)/tests/
	@for patch in $(E0_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(E0_SRC) < $$patch || exit 1; done
	@printf '%s\n' $(E0_PATCHES) > $@

e0-source: $(E0_SRC)/applied

# E0 layout: the routed flow, B0's hold and transition ECO, D0's spare groups and a last hold stage, run on the
# E0 copy in a work tree of its own. The tree links the project's flow files and holds a real copy of the E0
# RTL, because the equivalence tool refuses inputs behind a link. Its build folder is its own.
E0_TREE := build/e0/tree
E0_LINKED := Makefile $(wildcard *.mk) constraints designs eco flow model scripts signoff sim tb tests tools
E0_LEVELS := qr_slice vector_partition bfw_top

.PHONY: e0-tree e0-layout e0-collect e0-all

$(E0_TREE)/rtl.sum: $(E0_SRC)/applied FORCE
	@mkdir -p $(E0_TREE)
	@cd $(E0_SRC) && find rtl -type f | sort | xargs sha256sum > $(CURDIR)/$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E0_TREE)/ready: $(E0_TREE)/rtl.sum
	rm -rf $(E0_TREE)/rtl && cp -r $(E0_SRC)/rtl $(E0_TREE)/rtl
	@for name in $(E0_LINKED); do ln -sfn $(CURDIR)/$$name $(E0_TREE)/$$name; done
	@mkdir -p $(E0_TREE)/build
	@touch $@

e0-tree: $(E0_TREE)/ready

# The whole chain in the tree, partitions first; stages are redone only where their inputs changed. Every port
# of every level is placed as A0 places it, so A0 is routed first. The top's routed and hold ECO layouts are not
# merged to GDS, as only the spare stage's is delivered.
E0_MAKE = $(MAKE) --no-print-directory -C $(E0_TREE) LAYOUT_REVISION=e0 D0_BASE_REV=b0 KEPT_PINS_ROOT=$(CURDIR)/build
e0-layout: e0-tree
	$(foreach level,$(E0_LEVELS),$(SUBMAKE) LEVEL=$(level) build/$(level)/final.odb &&) true
	$(foreach level,$(B0_PARTITIONS),$(E0_MAKE) LEVEL=$(level) b0-views &&) $(E0_MAKE) LEVEL=bfw_top b0
	$(foreach level,$(B0_PARTITIONS),$(E0_MAKE) LEVEL=$(level) d0-timing-views &&) $(E0_MAKE) LEVEL=bfw_top d0
	$(foreach level,$(E0_LEVELS),$(E0_MAKE) LEVEL=$(level) e0-hold-views &&) true

# In the tree, the last ECO: hold on the spare stage's layout, with the partitions' inputs led by 5 ps
# (flow/e0/hold.tcl), then its views and GDS. The top is timed on the partitions' views of this stage.
E0_HOLD := $(BUILD)/e0_hold
E0_HOLD_SETUP := flow/e0/views_hold.tcl flow/eco/common.tcl tools/eco_steps.tcl $(SETUP) $(FLOW_SDC) \
	constraints/b0_stepping.sdc $(B0_SDC)
E0_HOLD_VIEWS_bfw_top := $(foreach level,$(B0_PARTITIONS),build/$(level)/e0_hold/$(level).lef \
	build/$(level)/e0_hold/$(level).slow.lib build/$(level)/e0_hold/$(level).typical.lib \
	build/$(level)/e0_hold/$(level).fast.lib)
E0_HOLD_GDS_bfw_top := $(foreach level,$(B0_PARTITIONS),build/$(level)/e0_hold/final.gds)
E0_HOLD_MACRO_LEFS_bfw_top := $(foreach level,$(B0_PARTITIONS),build/$(level)/e0_hold/$(level).lef)
E0_HOLD_LIBS := $(foreach corner,slow typical fast,$(E0_HOLD)/$(LEVEL).$(corner).lib)

.PHONY: d0-timing-views e0-hold-views

# A partition's D0 abstract and Liberty without its GDS, for the top's spare stage
d0-timing-views: d0 $(D0)/$(LEVEL).lef $(D0_LIBS)

$(E0_HOLD)/eco.sum: $(D0)/final.odb $(E0_HOLD_VIEWS_$(LEVEL)) FORCE
	$(call inputs_sum,$@,flow/e0/hold.tcl $(E0_HOLD_SETUP) $(E0_HOLD_VIEWS_$(LEVEL)) $(D0)/final.odb $(D0)/final.spef)

$(E0_HOLD)/eco.odb: $(E0_HOLD)/eco.sum
	$(call layout,flow/e0/hold.tcl,$(D0)/final.odb,$(E0_HOLD)/eco)

$(E0_HOLD)/final.sum: $(E0_HOLD)/eco.odb FORCE
	$(call inputs_sum,$@,flow/e0/hold_final.tcl flow/eco/final.tcl $(E0_HOLD_SETUP) $(E0_HOLD_VIEWS_$(LEVEL)) \
		$(E0_HOLD)/eco.odb)

$(E0_HOLD)/final.odb: $(E0_HOLD)/final.sum
	$(call layout,flow/e0/hold_final.tcl,$(E0_HOLD)/eco.odb,$(E0_HOLD)/final)

$(E0_HOLD)/scan_stitch.chains: $(D0)/scan_stitch.chains
	cp -p $< $@

$(E0_HOLD)/$(LEVEL).lef: $(D0)/$(LEVEL).lef
	cp -p $< $@

$(E0_HOLD)/views.sum: $(E0_HOLD)/final.odb FORCE
	$(call inputs_sum,$@,flow/e0/hold_views.tcl flow/eco/views.tcl $(E0_HOLD_SETUP) $(E0_HOLD_VIEWS_$(LEVEL)) \
		$(E0_HOLD)/final.odb)

$(E0_HOLD_LIBS): $(E0_HOLD)/$(LEVEL).%.lib: $(E0_HOLD)/views.sum
	$(call layout,flow/e0/hold_views.tcl,$(E0_HOLD)/final.odb,$(E0_HOLD)/$(LEVEL).$*)

$(E0_HOLD)/final.gds: $(E0_HOLD)/final.odb scripts/merge_gds.py $(E0_HOLD_GDS_$(LEVEL))
	$(call merge_gds,$(E0_HOLD)/final.def,$(or $(E0_HOLD_MACRO_LEFS_$(LEVEL)),$(MACRO_LEFS_$(LEVEL))),$(E0_HOLD_GDS_$(LEVEL)),$@)

$(E0_HOLD)/eco.sum $(E0_HOLD)/eco.odb $(E0_HOLD)/final.sum $(E0_HOLD)/final.odb $(E0_HOLD)/views.sum $(E0_HOLD_LIBS): \
	private FLOW_SDC := $(B0_SDC)

e0-hold-views: $(E0_HOLD)/final.odb $(E0_HOLD)/scan_stitch.chains $(E0_HOLD)/final.gds $(E0_HOLD)/$(LEVEL).lef $(E0_HOLD_LIBS)

# Each level's files for sign-off and the own checks, copied into build/LEVEL/e0: the hold stage's layout,
# views and netlist, the routed layout and the hold ECO's as the ECO counts' starts, and the synthesis
E0_FROM_HOLD := final.def final.v final.odb final.spef final.gds scan_stitch.chains
e0-collect:
	@set -e; for level in $(E0_LEVELS); do \
		from=$(E0_TREE)/build/$$level; to=build/$$level/e0; mkdir -p $$to; \
		for file in $(E0_FROM_HOLD) $$level.lef $$level.slow.lib $$level.typical.lib $$level.fast.lib; do \
			cp -p $$from/e0_hold/$$file $$to/$$file; done; \
		cp -p $$from/final.def $$to/a0.def; cp -p $$from/b0/final.def $$to/b0.def; cp -p $$from/b0/final.v $$to/b0.v; \
		cp -p $$from/synth.v $$to/synth.v; \
		cp -p $$from/b0/changes.txt $$to/b0_changes.txt; \
	done
	@echo "E0 files of $(E0_LEVELS) copied from $(E0_TREE)"

e0-all: e0-layout
	$(SUBMAKE) e0-collect

# Each level's E0 netlist proved equal to its netlist after the hold ECO, register by register: the spare
# stage adds only spares. The pass file is written on a proof alone.
E0_BLOCK_LIBS_qr_slice = $(MACRO_LIBS_qr_slice)
E0_BLOCK_LIBS_vector_partition = $(MACRO_LIBS_vector_partition)
E0_BLOCK_LIBS_bfw_top = $(foreach level,$(B0_PARTITIONS),build/$(level)/e0/$(level).slow.lib)
E0_OWN := build/$(LEVEL)/e0

.PHONY: e0-equivalence
$(E0_OWN)/equivalence.pass: $(E0_OWN)/final.v $(E0_OWN)/b0.v
	$(call prove_netlists_equal,$(E0_OWN)/netlist_proof,$(E0_OWN)/b0.v,$(E0_OWN)/final.v,$(E0_BLOCK_LIBS_$(LEVEL))) || \
		{ tail -1 $(E0_OWN)/netlist_proof.log; exit 1; }
	@tail -1 $(E0_OWN)/netlist_proof.log | sed 's/^NETLIST EQUIVALENCE \([A-Z]*\):/E0 EQUIVALENCE \1 $(LEVEL):/'
	touch $@

e0-equivalence: $(E0_OWN)/equivalence.pass
-include e0_tests.mk

# Own proofs of the top's survivors on the E0 copy
.PHONY: e0-mutant-proofs
e0-mutant-proofs: $(E0_SRC)/applied
	@$(PYTHON) scripts/mutant_proofs/prove.py --out $(CHECK_OUT)/mutant_proofs_e0 --list tests/mutants/e0_proofs.txt \
		--source $(E0_SRC) --limit $(MUTANT_PROOF_LIMIT_S)

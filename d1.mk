# D1: idle words on the group stream, a metal-only change of the top's decoder on D0

D1 := $(BUILD)/d1
D1_SRC := build/d1/src
# Applied in this order after C0's patches
D1_PATCHES := $(wildcard $(foreach part,rtl model tb cases,eco/d1/$(part).patch))

.PHONY: d1-source d1-synth

# The copy is C0's copy with the D1 patches on top, so its sum is C0's with theirs added.
build/d1/source.sum: $(C0_SRC)/applied FORCE
	@mkdir -p build/d1
	@cp build/c0/source.sum $@.new
	@$(if $(D1_PATCHES),sha256sum $(D1_PATCHES) >> $@.new,true)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(D1_SRC)/applied: build/d1/source.sum
	rm -rf $(D1_SRC) && mkdir -p $(D1_SRC)/tests
	cp -r $(addprefix $(C0_SRC)/,rtl model tb) $(D1_SRC)/ && cp -r $(C0_SRC)/tests/cases $(D1_SRC)/tests/
	@for patch in $(D1_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(D1_SRC) < $$patch || exit 1; done
	@printf '%s\n' $(D1_PATCHES) > $@

d1-source: $(D1_SRC)/applied

# Synthesis of the patched top: the netlist that the D1 layout is proved against
D1_SYNTH_FILES = $(patsubst rtl/%,$(D1_SRC)/rtl/%,$(RTL_bfw_top))

$(D1)/synth.sum: $(D1_SRC)/applied FORCE
	@mkdir -p $(D1)
	$(call inputs_sum,$@,$(D1_SYNTH_FILES) tools/synth.tcl $(FLOW_SDC) $(MACRO_LIBS_$(LEVEL)))

$(D1)/synth.v: $(D1)/synth.sum
	@printf '%s\n' $(D1_SYNTH_FILES) > $(D1)/rtl.f
	@rm -rf $(D1)/stages
	$(call synthesize,$(LEVEL),$(D1)/rtl.f,$(FLOW_SDC),$(D1),$(MACRO_LIBS_$(LEVEL)),$(BLACK_BOXES_$(LEVEL)))

ifeq ($(LEVEL),bfw_top)
d1-synth: $(D1)/synth.v
else
d1-synth:
	@echo "D1 changes only the top: run make LEVEL=bfw_top d1-synth"; exit 1
endif

-include d1_tests.mk

# D1 layout of the top: the idle word built from spare cells on the routed D0 database, metal only. The
# partitions' D1 files are their D0 files, copied, and are not signed off again.
D1_HELD_LAYERS := V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
D1_LIBS := $(foreach corner,slow typical fast,$(D1)/$(LEVEL).$(corner).lib)
D1_COPIED := final.def final.v final.odb final.spef final.sdc final.gds scan_stitch.chains $(LEVEL).lef \
	$(LEVEL).slow.lib $(LEVEL).typical.lib $(LEVEL).fast.lib

.PHONY: d1 d1-gds d1-views d1-copy d1-all d1-equivalence d1-metal-only

ifeq ($(LEVEL),bfw_top)
$(D1)/eco.sum: $(D0)/final.odb $(D0_VIEWS_bfw_top) FORCE
	$(call inputs_sum,$@,flow/d1/idle_word.tcl $(D0_SETUP) $(D0_VIEWS_bfw_top) $(D0)/final.odb $(D0)/final.spef)

$(D1)/eco.odb: $(D1)/eco.sum
	$(call layout,flow/d1/idle_word.tcl,$(D0)/final.odb,$(D1)/eco)

$(D1)/final.sum: $(D1)/eco.odb FORCE
	$(call inputs_sum,$@,flow/d0/final.tcl flow/eco/final.tcl $(D0_SETUP) $(D0_VIEWS_bfw_top) $(D1)/eco.odb)

$(D1)/final.odb: $(D1)/final.sum
	$(call layout,flow/d0/final.tcl,$(D1)/eco.odb,$(D1)/final)

$(D1)/scan_stitch.chains: $(D0)/scan_stitch.chains
	cp -p $< $@

$(D1)/$(LEVEL).lef: $(D0)/$(LEVEL).lef
	cp -p $< $@

$(D1)/views.sum: $(D1)/final.odb FORCE
	$(call inputs_sum,$@,flow/d0/views.tcl flow/eco/views.tcl $(D0_SETUP) $(D0_VIEWS_bfw_top) $(D1)/final.odb)

$(D1_LIBS): $(D1)/$(LEVEL).%.lib: $(D1)/views.sum
	$(call layout,flow/d0/views.tcl,$(D1)/final.odb,$(D1)/$(LEVEL).$*)

$(D1)/final.gds: $(D1)/final.odb scripts/merge_gds.py $(D0_GDS_bfw_top)
	$(call merge_gds,$(D1)/final.def,$(D0_MACRO_LEFS_bfw_top),$(D0_GDS_bfw_top),$@)

$(D1)/eco.sum $(D1)/eco.odb $(D1)/final.sum $(D1)/final.odb $(D1)/views.sum $(D1_LIBS): private THREADS := $(D0_THREADS)
$(D1)/eco.sum $(D1)/eco.odb $(D1)/final.sum $(D1)/final.odb $(D1)/views.sum $(D1_LIBS): private FLOW_SDC := $(B0_SDC)

# Every cell of D0 in its place, fill included, nothing changed from V4 up, and the standing wiring of each
# net that only gained pins kept
d1-metal-only: $(D1)/final.odb
	@$(PYTHON) scripts/own_checks/metal_only.py $(LEVEL) $(D0)/final.def $(D1)/final.def \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --held $(D1_HELD_LAYERS) --nets $(D1)/eco.nets

# The D1 netlist proved equal to the D1 patched RTL in two steps, scan_en held low: the synthesis of the patched
# RTL against the RTL, from the resets, with its own stages as hints; then the layout netlist against that
# synthesis, register by register. The layout against the RTL in one proof ends with no answer in the CSI
# path, which D1 does not touch (runs/d1_eco.rst).
D1_RESETS := core_rst_n=0 fh_rst_n=0
$(D1)/synth_equivalence.pass: $(D1)/synth.v
	$(call prove_equal,$(D1),synth.v,$(D1)/stages,$(D1_RESETS))
	touch $@

$(D1)/equivalence.pass: $(D1)/final.odb $(D1)/synth_equivalence.pass
	$(call prove_netlists_equal,$(D1)/layout_proof,$(D1)/synth.v,$(D1)/final.v,$(D0_BLOCK_LIBS_bfw_top),scan) || \
		{ tail -1 $(D1)/layout_proof.log; exit 1; }
	@tail -1 $(D1)/layout_proof.log | sed 's/^NETLIST EQUIVALENCE \([A-Z]*\):/D1 EQUIVALENCE \1 bfw_top: layout against the synthesis of the patched RTL,/'
	touch $@

$(D1)/equivalence.pass $(D1)/synth_equivalence.pass: private THREADS := $(D0_THREADS)

d1: $(D1)/final.odb $(D1)/scan_stitch.chains
d1-gds: d1 $(D1)/final.gds
d1-views: d1-gds $(D1)/$(LEVEL).lef $(D1_LIBS)
d1-equivalence: $(D1)/equivalence.pass
else
$(D1)/copied: $(D0)/final.odb $(D0)/final.gds $(D0)/$(LEVEL).lef $(D0_LIBS) $(D0)/scan_stitch.chains
	@mkdir -p $(D1)
	cp -p $(addprefix $(D0)/,$(D1_COPIED)) $(D1)/
	cd $(D1) && sha256sum $(D1_COPIED) > copied

d1-copy: $(D1)/copied
endif

# The partitions' copies, then the top, and the synthesis of the patched top, which the D1 sign-off reads as
# its synthesized netlist
d1-all: d0-all d1-source
	$(SUBMAKE) LEVEL=qr_slice d1-copy && $(SUBMAKE) LEVEL=vector_partition d1-copy && $(SUBMAKE) LEVEL=bfw_top d1-views
	$(SUBMAKE) LEVEL=bfw_top d1-synth

# The worst setup and hold paths into the registers that the change feeds, D0 and D1 side by side
.PHONY: d1-paths
d1-paths:
	@for rev in d0 d1; do for corner in slow fast; do \
		LEVEL=bfw_top CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/bfw_top.b0.func.sdc FLOW_SDC=$(B0_SDC) \
		DATABASE=build/bfw_top/$$rev/final.odb SPEF=build/bfw_top/$$rev/final.spef REPORT=build/bfw_top/d1/paths.$$rev.$$corner.rpt \
		$(call time_session,scripts/d1_paths.tcl,build/bfw_top/d1/paths.$$rev.$$corner.log) || exit 1; \
		grep -E '^(setup|hold) ' build/bfw_top/d1/paths.$$rev.$$corner.rpt | sed "s/^/$$rev $$corner /"; \
	done; done

# Own proofs of the top's survivors that the D1 patch touches, on the D1 copy
.PHONY: d1-mutant-proofs
d1-mutant-proofs: $(D1_SRC)/applied
	@$(PYTHON) scripts/mutant_proofs/prove.py --out $(CHECK_OUT)/mutant_proofs_d1 --list tests/mutants/d1_proofs.txt \
		--source $(D1_SRC) --limit $(MUTANT_PROOF_LIMIT_S)

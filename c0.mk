# C0: port muting as a functional ECO on each level's routed B0 database

C0 := $(BUILD)/c0
C0_SRC := build/c0/src
# Applied in this order to a copy of the released sources
C0_PATCHES := $(wildcard $(foreach part,rtl model tb cases,eco/c0/$(part).patch))
C0_COPIED := rtl model tb tests/cases

.PHONY: c0-source

# The copy holds real files, so the sign-off command and the simulator read it as they read the released tree.
build/c0/source.sum: FORCE
	@mkdir -p build/c0
	@find $(C0_COPIED) -type f | sort | xargs sha256sum > $@.new
	@sha256sum $(C0_PATCHES) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(C0_SRC)/applied: build/c0/source.sum
	rm -rf $(C0_SRC) && mkdir -p $(C0_SRC)/tests
	cp -r rtl model tb $(C0_SRC)/ && cp -r tests/cases $(C0_SRC)/tests/
	@for patch in $(C0_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(C0_SRC) < $$patch || exit 1; done
	@ls $(C0_PATCHES) > $@

c0-source: $(C0_SRC)/applied

# Synthesis of the patched RTL: the netlist that the C0 layout is proved against, and sign-off's files.synth
C0_SYNTH_FILES = $(patsubst rtl/%,$(C0_SRC)/rtl/%,$(RTL_$(LEVEL))) \
	$(if $(filter vector_partition,$(LEVEL)),$(addprefix $(C0_SRC)/,$(C0_NEW_RTL)))
C0_NEW_RTL := $(shell sed -n 's|^+++ b/\(rtl/.*\.sv\)$$|\1|p' eco/c0/rtl.patch | xargs -r -n1 sh -c '[ -e "$$0" ] || echo "$$0"')

$(C0)/synth.sum: $(C0_SRC)/applied FORCE
	@mkdir -p $(C0)
	$(call inputs_sum,$@,$(C0_SYNTH_FILES) tools/synth.tcl $(FLOW_SDC) $(MACRO_LIBS_$(LEVEL)))

$(C0)/synth.v: $(C0)/synth.sum
	@printf '%s\n' $(C0_SYNTH_FILES) > $(C0)/rtl.f
	@rm -rf $(C0)/stages
	$(call synthesize,$(LEVEL),$(C0)/rtl.f,$(FLOW_SDC),$(C0),$(MACRO_LIBS_$(LEVEL)),$(BLACK_BOXES_$(LEVEL)))

.PHONY: c0-synth c0-unit
c0-synth: $(C0)/synth.v

# The committed cases patch must be what the patched generator writes. C0_CASES names the patch to compare,
# so that the selftest can hand it a stale one.
C0_CASES ?= eco/c0/cases.patch
.PHONY: c0-cases-check
c0-cases-check:
	@mkdir -p build/c0
	@cp $(C0_CASES) build/c0/cases.compared
	@cp eco/c0/cases.patch build/c0/cases.committed
	@bash eco/c0/make_cases_patch.sh > build/c0/cases.log 2>&1 || { echo "C0 CASES FAIL: the generator failed, see build/c0/cases.log"; exit 1; }
	@cp eco/c0/cases.patch build/c0/cases.fresh && cp build/c0/cases.committed eco/c0/cases.patch
	@if cmp -s build/c0/cases.fresh build/c0/cases.compared; then echo "C0 CASES PASS: $(C0_CASES) is what the patched generator writes"; \
	else echo "C0 CASES FAIL: $(C0_CASES) differs from what the patched generator writes"; exit 1; fi

# Unit testbenches of the two changed units on the patched copy
c0-unit:
	FLOW_HOME=$(FLOW_HOME) sh eco/c0/unit/run.sh

# Slices: C0 changes nothing in them, so their C0 folder holds copies of the B0 layout, views and chains. The
# chains go first, because the scan shift check takes only a netlist written after its chains.
C0_COPIED_qr_slice := final.def final.v final.odb final.spef final.sdc final.gds qr_slice.lef \
	qr_slice.slow.lib qr_slice.typical.lib qr_slice.fast.lib
# The top: B0's layout, merged with the slices' and the vector partition's C0 layouts, and timing views
# written again on the partitions' C0 views
C0_COPIED_bfw_top := final.def final.v final.odb final.spef final.sdc
C0_TOP_SETUP := flow/c0/setup.tcl tools/eco_steps.tcl $(SETUP) constraints/b0_stepping.sdc $(B0_SDC)
C0_TOP_VIEWS := $(foreach level,$(B0_PARTITIONS),build/$(level)/c0/$(level).lef \
	build/$(level)/c0/$(level).slow.lib build/$(level)/c0/$(level).typical.lib build/$(level)/c0/$(level).fast.lib)
C0_GDS_bfw_top := $(foreach level,$(B0_PARTITIONS),build/$(level)/c0/final.gds)
C0_LIBS := $(foreach corner,slow typical fast,$(C0)/$(LEVEL).$(corner).lib)

.PHONY: c0-copy c0-top c0-all

C0_FROM_B0_qr_slice := $(B0)/final.gds $(B0)/qr_slice.lef $(B0_LIBS)
$(C0)/copied: $(B0)/final.odb $(C0_FROM_B0_$(LEVEL)) $(BUILD)/scan_stitch.chains
	@mkdir -p $(C0)
	cp $(BUILD)/scan_stitch.chains $(C0)/scan_stitch.chains
	cp $(addprefix $(B0)/,$(C0_COPIED_$(LEVEL))) $(C0)/
	cd $(C0) && sha256sum $(C0_COPIED_$(LEVEL)) scan_stitch.chains > copied

c0-copy: $(C0)/copied

# The top's own rules; the vector partition's of the same names are in c0_layout.mk
ifeq ($(LEVEL),bfw_top)
$(C0)/final.gds: $(C0)/copied scripts/merge_gds.py $(C0_GDS_bfw_top)
	$(call merge_gds,$(C0)/final.def,$(foreach level,$(B0_PARTITIONS),build/$(level)/c0/$(level).lef),$(C0_GDS_bfw_top),$@)

$(C0)/views.sum: $(C0)/copied $(C0_TOP_VIEWS) FORCE
	$(call inputs_sum,$@,flow/c0/views.tcl $(C0_TOP_SETUP) $(C0_TOP_VIEWS) $(C0)/final.odb)

$(C0_LIBS): $(C0)/$(LEVEL).%.lib: $(C0)/views.sum
	$(call layout,flow/c0/views.tcl,$(C0)/final.odb,$(C0)/$(LEVEL).$*)

$(C0)/views.sum $(C0_LIBS): private FLOW_SDC := $(B0_SDC)

$(C0)/bfw_top.lef: $(B0)/bfw_top.lef
	cp $< $@

endif

c0-top: $(C0)/copied $(C0)/final.gds $(C0_LIBS) $(C0)/bfw_top.lef

# The slices' C0 netlists and layouts are B0's, file for file, and so are the top's DEF and netlist while its
# timing asks for no repair. C0_KEPT lists the B0 and C0 files in pairs.
C0_KEPT ?= $(foreach file,final.v final.def final.gds,build/qr_slice/b0/$(file) build/qr_slice/c0/$(file)) \
	$(foreach file,final.v final.def,build/bfw_top/b0/$(file) build/bfw_top/c0/$(file))
.PHONY: c0-kept
c0-kept:
	@set -- $(C0_KEPT); status=0; count=0; \
	while [ $$# -ge 2 ]; do \
		if [ ! -f "$$1" ] || [ ! -f "$$2" ]; then echo "C0 KEPT FAIL: $$1 or $$2 is missing"; exit 1; fi; \
		if ! cmp -s "$$1" "$$2"; then echo "C0 KEPT FAIL: $$2 differs from $$1"; status=1; fi; \
		count=$$((count + 1)); shift 2; \
	done; \
	[ $$status -eq 0 ] && echo "C0 KEPT PASS: $$count C0 files equal to B0's"; exit $$status

# The slices' copies, the vector partition's ECO, then the top on their C0 views
C0_BUILD_qr_slice := c0-copy
C0_BUILD_vector_partition := c0-views
C0_BUILD_bfw_top := c0-top
c0-all: b0-all c0-source
	$(foreach level,$(SIGNOFF_LEVELS),$(SUBMAKE) LEVEL=$(level) $(C0_BUILD_$(level)) &&) true

include c0_layout.mk


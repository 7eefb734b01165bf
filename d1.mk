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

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

.PHONY: c0-synth
c0-synth: $(C0)/synth.v

include c0_layout.mk

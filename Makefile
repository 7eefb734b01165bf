# Ricaurte-BFW build: synthesis, floorplan, scan, placement and routing of each level

LEVEL ?= qr_slice
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
OPENROAD ?= openroad
export TMPDIR := /tmp

include tools/tools.mk

BUILD := build/$(LEVEL)
FLOW_SDC := constraints/$(LEVEL).sdc
VIEWS_bfw_top := $(foreach level,qr_slice vector_partition,build/$(level)/$(level).lef \
	build/$(level)/$(level).slow.lib build/$(level)/$(level).typical.lib build/$(level)/$(level).fast.lib \
	build/$(level)/final.arrivals)
SETUP := flow/setup.tcl flow/partition_grid.tcl tools/layout_steps.tcl $(wildcard flow/$(LEVEL)/*.tcl) $(VIEWS_$(LEVEL))

# RTL of each level, package first
PACKAGE := rtl/common/bfw_pkg.sv
RTL_qr_slice := $(PACKAGE) rtl/common/sram_2p_128x64.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/qr_slice/*.sv))
RTL_vector_partition := $(PACKAGE) rtl/common/sram_sp_256x128.sv rtl/common/sram_sp_64x256.sv rtl/common/clock_gate.sv \
	$(sort $(wildcard rtl/vector/*.sv))
RTL_bfw_top := $(PACKAGE) rtl/common/clock_gate.sv rtl/common/sync_cell.sv $(sort $(wildcard rtl/top/*.sv)) \
	rtl/qr_slice/qr_slice.sv rtl/vector/vector_partition.sv
RTL := $(filter $(wildcard $(RTL_$(LEVEL))),$(RTL_$(LEVEL)))

MACRO_LIBS_qr_slice := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
MACRO_LIBS_vector_partition := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
BLACK_BOXES_bfw_top := qr_slice vector_partition
CLOCKS_qr_slice := core_clk
CLOCKS_vector_partition := core_clk
CLOCKS_bfw_top := core_clk fh_clk


.PHONY: all synth abstract floorplan place route gds views picture check-floorplan ci ci-flow ci-equivalence early clean-level FORCE
all: place

# A stage is redone when the sum of its inputs changes, not their dates.
# $(call inputs_sum,SUMFILE,FILES)
define inputs_sum
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@echo "$(LEVEL) $(THREADS)$(if $(filter-out a0,$(LAYOUT_REVISION)), $(LAYOUT_REVISION))" >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Synthesis
$(BUILD)/synth.sum: FORCE
	$(call inputs_sum,$@,$(RTL) tools/synth.tcl $(FLOW_SDC) $(MACRO_LIBS_$(LEVEL)))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	@printf '%s\n' $(RTL) > $(BUILD)/rtl.f
	@rm -rf $(BUILD)/stages
	$(call synthesize,$(LEVEL),$(BUILD)/rtl.f,$(FLOW_SDC),$(BUILD),$(MACRO_LIBS_$(LEVEL)),$(BLACK_BOXES_$(LEVEL)))
	$(PYTHON) scripts/vt_share.py $@ 25

synth: $(BUILD)/synth.v

# Layout stages, each from the checkpoint of the one before
STAGE_INPUTS_detail_route := flow/clock_balance.tcl
# A revision laid out anew (LAYOUT_REVISION, a0 by default) keeps the ports of an earlier one: KEPT_PINS_ROOT
# names that build folder.
LAYOUT_REVISION ?= a0
export LAYOUT_REVISION
KEPT_PINS := $(if $(KEPT_PINS_ROOT),$(KEPT_PINS_ROOT)/$(LEVEL)/final.def)
export KEPT_PINS
STAGE_INPUTS_pins := flow/pins_kept.tcl $(KEPT_PINS)
STAGE_INPUTS_scan_stitch := flow/pins_kept.tcl $(KEPT_PINS)
define stage_rule
$(BUILD)/$(2).sum: $(BUILD)/$(1) FORCE
	$$(call inputs_sum,$$@,flow/$(2).tcl $$(STAGE_INPUTS_$(2)) $(SETUP) $(FLOW_SDC) $(BUILD)/$(1))

$(BUILD)/$(2).odb: $(BUILD)/$(2).sum
	$$(call layout,flow/$(2).tcl,$(BUILD)/$(1),$(BUILD)/$(2))
endef

$(eval $(call stage_rule,synth.v,floorplan))
$(eval $(call stage_rule,floorplan.odb,macros))
$(eval $(call stage_rule,macros.odb,pins))
$(eval $(call stage_rule,pins.odb,power))
$(eval $(call stage_rule,power.odb,scan_swap))
$(eval $(call stage_rule,scan_swap.odb,global_place))
$(eval $(call stage_rule,global_place.odb,scan_stitch))
$(eval $(call stage_rule,scan_stitch.odb,global))
$(eval $(call stage_rule,global.odb,detail))
$(eval $(call stage_rule,detail.odb,cts))
$(eval $(call stage_rule,cts.odb,repair))
$(eval $(call stage_rule,repair.odb,global_route))
$(eval $(call stage_rule,global_route.odb,detail_route))
$(eval $(call stage_rule,detail_route.odb,fill))
$(eval $(call stage_rule,fill.odb,final))

# Layout of the routed level, cells and blocks from their own GDS
# $(call merge_gds,DEF,BLOCK_LEFS,BLOCK_GDS,OUT)
merge_gds = $(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(2) --gds $(CELL_GDS) $(3) --allow-empty 'fake(ram|regfile).*' --out $(4) > $(4).log 2>&1

GDS_bfw_top := build/qr_slice/final.gds build/vector_partition/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb scripts/merge_gds.py $(GDS_$(LEVEL))
	$(call merge_gds,$(BUILD)/final.def,$(MACRO_LEFS_$(LEVEL)),$(GDS_$(LEVEL)),$@)

# Views of a routed level for the level above: its abstract, and each corner's Liberty in a session of its own
$(BUILD)/views.sum: $(BUILD)/final.odb FORCE
	$(call inputs_sum,$@,flow/views.tcl $(SETUP) $(FLOW_SDC) $(BUILD)/final.odb)

$(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL).slow.lib $(BUILD)/$(LEVEL).typical.lib $(BUILD)/$(LEVEL).fast.lib: $(BUILD)/$(LEVEL).%: $(BUILD)/views.sum
	$(call layout,flow/views.tcl,$(BUILD)/final.odb,$(BUILD)/$(LEVEL).$(basename $*))

route: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL).slow.lib $(BUILD)/$(LEVEL).typical.lib $(BUILD)/$(LEVEL).fast.lib \
	$(BUILD)/final.gds
abstract: views

floorplan: $(BUILD)/power.odb
place: $(BUILD)/detail.odb

# Pictures and checks
$(BUILD)/%.png: $(BUILD)/%.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS_$(LEVEL))" \
	DEF=$(BUILD)/$*.def PNG=$@ RESOLUTION=0.12 $(OPENROAD) -exit flow/picture.tcl > $@.log 2>&1

picture: $(BUILD)/detail.png $(BUILD)/final.png

MACRO_LEFS_qr_slice := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LEFS_vector_partition := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
MACRO_LEFS_bfw_top := build/qr_slice/qr_slice.lef build/vector_partition/vector_partition.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Flow checks: unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies
$(BUILD)/%.checks: $(BUILD)/%.odb
	$(call layout_check,flow/checks.tcl,$<,$@)

# Floorplan and scan targets on a placed stage
$(BUILD)/%.floorplan: $(BUILD)/%.odb $(BUILD)/scan_stitch.odb scripts/check_floorplan.py flow/$(LEVEL)/settings.tcl
	$(PYTHON) scripts/check_floorplan.py $(LEVEL) $(BUILD)/$*.def $(BUILD)/scan_stitch.chains \
		--settings flow/$(LEVEL)/settings.tcl --lef $(CELL_LEFS) $(MACRO_LEFS_$(LEVEL)) \
		$(if $(filter global,$*),--global-placement) > $@.log
	cp $@.log $@

check-floorplan: $(BUILD)/detail.floorplan

# CI: the slice through global placement, its checks, and the proof of its last netlist
ci-flow:
	$(MAKE) LEVEL=qr_slice build/qr_slice/global.checks build/qr_slice/global.floorplan

ci-equivalence: ci-flow
	$(MAKE) LEVEL=qr_slice build/qr_slice/equivalence.pass

$(BUILD)/equivalence.pass: $(BUILD)/global.odb
	$(call prove_equal,$(BUILD),global.v)
	touch $@

# What the early sign-off reads: the slice's placed DEF and the other levels' netlists
early: ci-flow
	cp build/qr_slice/global.def build/qr_slice/early.def
	$(MAKE) LEVEL=vector_partition synth
	$(MAKE) LEVEL=bfw_top synth

include ci.mk
include eco.mk
include c0.mk
include d0.mk
include d1.mk
include e0.mk

ci: ci-signoff ci-flow ci-equivalence ci-early

clean-level:
	rm -rf $(BUILD)

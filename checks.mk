# Scan shift and reset checks of the project's own, beside sign-off

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
LEVEL ?= qr_slice
CHECK_LEVELS := qr_slice vector_partition bfw_top

# Keep the including Makefile's default target
checks_default_goal := $(.DEFAULT_GOAL)

include tools/checks_tools.mk

CHECK_OUT := build/checks
CHECK_NLDM := $(PLATFORM_DIR)/lib/NLDM
CHECK_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT RVT,\
	$(wildcard $(CHECK_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

.PHONY: scan-shift scan-shift-top scan-shift-all scan-shift-bad scan-shift-spare scan-shift-loose reset-x reset-x-netlist reset-x-bad reset-x-spare reset-x-loose mutant-proofs

# Scan shift
SCAN_CHAINS_qr_slice := SLICE_SCAN_CHAINS
SCAN_CHAINS_vector_partition := VECTOR_SCAN_CHAINS
SCAN_CHAINS_bfw_top := TOP_SCAN_CHAINS
SCAN_MACROS_qr_slice := $(CHECK_NLDM)/fakeregfile_128x64.lib
SCAN_MACROS_vector_partition := $(CHECK_NLDM)/fakeram_256x128.lib $(CHECK_NLDM)/fakeram7_64x256.lib
SCAN_MACROS_bfw_top = $(foreach level,qr_slice vector_partition,build/$(level)/$(if $(filter e0,$(REV)),e0/)$(level).slow.lib)
SCAN_HOLD := scan_en=1 test_mode=1
SCAN_HOLD_qr_slice := $(SCAN_HOLD) core_rst_n=1
SCAN_HOLD_vector_partition := $(SCAN_HOLD) core_rst_n=1
SCAN_HOLD_bfw_top := $(SCAN_HOLD) core_rst_n=1 fh_rst_n=1

# $(call scan_shift,LEVEL,OUT,NETLISTS,CHAINS,MACRO_LIBERTY,HOLDS,CHAIN_COUNT,OPTIONS)
define scan_shift
	@test -n "$(7)" || { echo "SCAN SHIFT FAIL $(1): no chain count for this level"; exit 1; }
	@$(PYTHON) scripts/scan_shift/scan_shift.py prepare $(1) $(2) --netlist $(3) --chains $(4) $(8) \
		--liberty $(CHECK_LIBERTY) --macro-liberty $(5) --hold $(6) --expect-chains $(7) --package rtl/common/bfw_pkg.sv
	@$(call simulate_four_state,$(2)/files.f,scan_shift_tb,$(2)/sim.log)
	@$(PYTHON) scripts/scan_shift/scan_shift.py judge $(1) $(2)
endef

# A0 shifts the stitched netlist as placed, B0 the ECO's routed one, whose chains are A0's. C0's ECO stitches
# its new registers into a chain, so C0 has a chains file of its own at every level.
SCAN_NETLISTS_a0 := detail.v global.v
SCAN_NETLISTS_b0 := b0/final.v
SCAN_NETLISTS_c0 := c0/final.v
SCAN_NETLISTS_d0 := d0/final.v
SCAN_NETLISTS_d1 := d1/final.v
SCAN_NETLISTS_e0 := e0/final.v
SCAN_NETLISTS = $(SCAN_NETLISTS_$(REV))
SCAN_CHAIN_FILE_c0 := c0/
SCAN_CHAIN_FILE_d0 := d0/
SCAN_CHAIN_FILE_d1 := d1/
SCAN_CHAIN_FILE_e0 := e0/
SCAN_CHAIN_FILE = $(SCAN_CHAIN_FILE_$(REV))scan_stitch.chains
SCAN_OUT = $(CHECK_OUT)/scan_shift$(if $(REV_SUFFIX),/$(REV))

scan-shift:
	$(call scan_shift,$(LEVEL),$(SCAN_OUT)/$(LEVEL),$(addprefix build/$(LEVEL)/,$(SCAN_NETLISTS)),\
		build/$(LEVEL)/$(SCAN_CHAIN_FILE),$(SCAN_MACROS_$(LEVEL)),$(SCAN_HOLD_$(LEVEL)),$(SCAN_CHAINS_$(LEVEL)),--after-chains)

# The top with the partitions' netlists, so that their chains are shifted through the top's scan ports
SCAN_PARTITIONS := $(foreach slice,0 1 2 3,u_slice$(slice)=qr_slice:SLICE_SCAN_CHAINS) \
	u_vector=vector_partition:VECTOR_SCAN_CHAINS

scan-shift-top:
	$(call scan_shift,bfw_top,$(SCAN_OUT)/bfw_top_full,$(addprefix build/bfw_top/,$(SCAN_NETLISTS)),\
		build/bfw_top/$(SCAN_CHAIN_FILE),$(SCAN_MACROS_qr_slice) $(SCAN_MACROS_vector_partition),\
		$(SCAN_HOLD_bfw_top),$(SCAN_CHAINS_bfw_top),--after-chains --partition $(SCAN_PARTITIONS) \
		--partition-netlist $(SCAN_NETLISTS) --partition-chains $(SCAN_CHAIN_FILE))

# Every level, each in a make of its own so that one failure stops none of the others
scan-shift-all:
	@status=0; for level in $(CHECK_LEVELS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift LEVEL=$$level || status=1; done; \
	exit $$status

# Must fail: one chain of the fixture is a flop shorter than its list
scan-shift-bad:
	$(call scan_shift,scan_toy,$(CHECK_OUT)/scan_shift_bad,tests/fixtures/scan_shift_bad/scan_toy.v,\
		tests/fixtures/scan_shift_bad/scan_toy.chains,,$(SCAN_HOLD),2)

# Spare flops outside the chains: listed when every input is tied and the output is open, refused otherwise
SPARE_FIXTURE := tests/fixtures/scan_shift_spare
scan-shift-spare scan-shift-loose: scan-shift-%:
	$(call scan_shift,scan_$*,$(CHECK_OUT)/scan_shift_$*,$(SPARE_FIXTURE)/scan_$*.v,$(SPARE_FIXTURE)/scan_spare.chains,,\
		$(SCAN_HOLD),2)

# Reset from X
RESET_RTL := rtl/common/bfw_pkg.sv $(filter-out rtl/common/bfw_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/qr_slice/*.sv rtl/vector/*.sv rtl/top/*.sv))
RESET_MODELS := $(sort $(wildcard sim/*.v))
RESET_CLOCKS := core_clk:1.176 fh_clk:2.034
# Minimum lengths from the interface specification, section Minimum reset lengths
RESET_LENGTHS := core_rst_n:14.0 fh_rst_n:14.9
RESET_TOP_OUTPUTS := csi_ready grp_ready wgt_valid
RESET_OUTPUTS := $(RESET_TOP_OUTPUTS) \
	$(addprefix u_vector.,csi_ready job_drop feed_req feed_valid ret_free wgt_valid) \
	$(foreach slice,0 1 2 3,$(addprefix u_slice$(slice).,feed_free ret_req ret_valid))

# $(call reset_x,TOP,OUT,SOURCES,MODELS,OUTPUTS,LOW_IN_RESET,OPTIONS)
define reset_x
	@$(PYTHON) scripts/reset_x/reset_x.py prepare $(1) $(2) --rtl $(3) --models $(4) \
		--clock $(RESET_CLOCKS) --reset $(RESET_LENGTHS) --outputs $(5) --low-in-reset $(6) $(7)
	@$(call simulate_four_state,$(2)/files.f,reset_x_tb,$(2)/sim.log)
	@$(PYTHON) scripts/reset_x/reset_x.py judge $(1) $(2)
endef

# C0 simulates the patched copy that make c0-source writes, D0 the same RTL, D1 the copy of make d1-source and
# E0 that of make e0-source
RESET_RTL_c0 = $(addprefix build/c0/src/,$(RESET_RTL)) \
	$(addprefix build/c0/src/,$(shell sed -n 's|^+++ b/\(rtl/.*\.sv\)$$|\1|p' eco/c0/rtl.patch | xargs -r -n1 sh -c '[ -e "$$0" ] || echo "$$0"'))
RESET_RTL_d0 = $(RESET_RTL_c0)
RESET_RTL_d1 = $(subst build/c0/src/,build/d1/src/,$(RESET_RTL_c0))
RESET_RTL_e0 = $(subst build/c0/src/,build/e0/src/,$(RESET_RTL_c0)) \
	$(addprefix build/e0/src/,$(shell [ -f eco/e0/rtl.patch ] && sed -n 's|^+++ b/\(rtl/.*\.sv\)$$|\1|p' eco/e0/rtl.patch | xargs -r -n1 sh -c '[ -e "build/d1/src/$$0" ] || echo "$$0"'))

reset-x:
	$(call reset_x,bfw_top,$(CHECK_OUT)/reset_x$(if $(filter c0 d0 d1 e0,$(REV)),_$(REV)),$(or $(RESET_RTL_$(REV)),$(RESET_RTL)),\
		$(RESET_MODELS),$(RESET_OUTPUTS),$(RESET_TOP_OUTPUTS))

# The same on the netlists of the three levels: A0's synthesized ones, and the ECOs' routed ones
RESET_NETLIST_a0 := synth.v
RESET_NETLIST_b0 := b0/final.v
RESET_NETLIST_c0 := c0/final.v
RESET_NETLIST_d0 := d0/final.v
RESET_NETLIST_d1 := d1/final.v
RESET_NETLIST_e0 := e0/final.v

reset-x-netlist:
	$(call reset_x,bfw_top,$(CHECK_OUT)/reset_x_netlist$(if $(REV_SUFFIX),_$(REV)),\
		$(foreach level,bfw_top qr_slice vector_partition,build/$(level)/$(RESET_NETLIST_$(REV))),\
		$(RESET_MODELS),$(RESET_OUTPUTS),$(RESET_TOP_OUTPUTS),--liberty $(CHECK_LIBERTY))

# Must fail: the fixture leaves a valid and a gated register without reset
reset-x-bad:
	$(call reset_x,reset_toy,$(CHECK_OUT)/reset_x_bad,tests/fixtures/reset_x_bad/reset_toy.sv,,\
		$(RESET_TOP_OUTPUTS),$(RESET_TOP_OUTPUTS))

# Netlist fixtures with a spare flop whose clock is tied: listed when its output is open, refused when it
# drives a port
reset-x-spare reset-x-loose: reset-x-%:
	$(call reset_x,reset_$*,$(CHECK_OUT)/reset_x_$*,tests/fixtures/reset_x_spare/reset_$*.v,,\
		$(RESET_TOP_OUTPUTS),$(RESET_TOP_OUTPUTS),--liberty $(CHECK_LIBERTY))

# Survivors of the mutants check that change no output, each proved on a mutated copy of the RTL
MUTANT_PROOFS := tests/mutants/proofs.txt
MUTANT_PROOF_LIMIT_S := 1800

mutant-proofs:
	@$(PYTHON) scripts/mutant_proofs/prove.py --out $(CHECK_OUT)/mutant_proofs --list $(MUTANT_PROOFS) \
		--limit $(MUTANT_PROOF_LIMIT_S)

.DEFAULT_GOAL := $(checks_default_goal)

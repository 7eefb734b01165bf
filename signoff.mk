# Sign-off of every level: rebuild to GDS, the sign-off command a level at a time, then the own scripts

SIGNOFF_LEVELS := qr_slice vector_partition bfw_top
PARTITION_LEVELS := qr_slice vector_partition

# Revision: a0 is the routed flow's layout in build/LEVEL, b0 the hold and transition ECO's in build/LEVEL/b0,
# c0 the port-muting ECO's in build/LEVEL/c0, d0 the spare cells' in build/LEVEL/d0 and d1 the top's metal-only
# idle word in build/bfw_top/d1, each with its sign-off configurations. C0, D0 and D1 keep B0's mode
# constraints. REV=b0, c0, d0 or d1 runs the targets below on that revision. In D1 the partitions' folders hold
# copies of their D0 files, which are not signed off again: the sign-off command runs on the top alone. E0 is
# the repaired RTL laid out anew in its own work tree (e0.mk), whose files are copied into build/LEVEL/e0.
REV ?= a0
SIGNOFF_REVISIONS ?= a0 b0 c0 d0 d1 e0
ifeq ($(filter $(REV),a0 b0 c0 d0 d1 e0),)
$(error REV is a0, b0, c0, d0, d1 or e0, not $(REV))
endif
REV_LEVELS = $(or $(REV_LEVELS_$(REV)),$(SIGNOFF_LEVELS))
REV_LEVELS_d1 := bfw_top
REV_SUFFIX_b0 := .b0
REV_SUFFIX_c0 := .c0
REV_SUFFIX_d0 := .d0
REV_SUFFIX_d1 := .d1
REV_SUFFIX_e0 := .e0
REV_SUFFIX = $(REV_SUFFIX_$(REV))
REV_SDC_SUFFIX_b0 := .b0
REV_SDC_SUFFIX_c0 := .b0
REV_SDC_SUFFIX_d0 := .b0
REV_SDC_SUFFIX_d1 := .b0
REV_SDC_SUFFIX_e0 := .b0
# $(call rev_build,LEVEL): folder of a level's routed files, with its slash
rev_build = build/$(1)/$(if $(REV_SUFFIX),$(REV)/)
# $(call rev_sdc,LEVEL,MODE)
rev_sdc = constraints/$(1)$(REV_SDC_SUFFIX_$(REV)).$(2).sdc
# The B0 and C0 sessions read the top's partitions by their own revision's views.
REV_SETUP_a0 := flow/setup.tcl
REV_SETUP_b0 := flow/eco/common.tcl
REV_SETUP_c0 := flow/c0/setup.tcl
REV_SETUP_d0 := flow/d0/setup.tcl
REV_SETUP_d1 := flow/d0/setup.tcl
REV_SETUP_e0 := flow/e0/setup.tcl
REV_BUILD_a0 := signoff-build
REV_BUILD_b0 := b0-all
REV_BUILD_c0 := c0-all
REV_BUILD_d0 := d0-all
REV_BUILD_d1 := d1-all
REV_BUILD_e0 := e0-all

OWN = build/checks/own$(if $(REV_SUFFIX),/$(REV))
OWN_SUMMARY = $(OWN)/summary.txt
OWN_CORNERS := slow fast
OWN_MODES := func shift
RECORD = $(PYTHON) scripts/own_checks/record.py $(OWN_SUMMARY)
SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Targets of the requirements
CLOCK_SLEW_LIMIT_PS := 80
SLVT_LIMIT_PCT := 25
# Utilization targets are floors: a routed partition under its target takes more outline than planned.
UTILIZATION_qr_slice := 54
UTILIZATION_vector_partition := 52
HOLD_SHARE_qr_slice := 8
HOLD_SHARE_vector_partition := 10
HOLD_SHARE_bfw_top := 8
# The top first
# D1's partitions are their D0 runs.
IR_PARTITION_SUFFIX = $(if $(filter d1,$(REV)),.d0,$(REV_SUFFIX))
IR_SHARES = bfw_top$(REV_SUFFIX)=2.5 qr_slice$(IR_PARTITION_SUFFIX)=0.5 vector_partition$(IR_PARTITION_SUFFIX)=0.5
BLOCKS_qr_slice := fakeregfile_128x64
BLOCKS_vector_partition := fakeram_256x128 fakeram7_64x256
BLOCKS_bfw_top := qr_slice vector_partition
TOP_INSTANCES := u_slice0=qr_slice u_slice1=qr_slice u_slice2=qr_slice u_slice3=qr_slice u_vector=vector_partition

OWN_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEFS_$(LEVEL))

# The flow writes one SPEF a level, as ASAP7 has one set of RC rules; a corner's own file wins where there is one.
# $(call corner_spef,LEVEL,CORNER) in a recipe's shell
corner_spef = $$(f=$(call rev_build,$(1))final.$(2).spef; [ -f $$f ] || f=$(call rev_build,$(1))final.spef; echo $$f)

.PHONY: signoff signoff-revision signoff-build signoff-own flat-timing clock-tree utilization vt-share hold-share ir-split \
	eco-changes spare-reach spare-selftest signoff-selftest

# Flat timing of the top, one session for each mode and corner
flat-timing:
	@mkdir -p $(OWN)/flat_timing
	@rm -f $(OWN)/flat_timing/*.rpt
	@for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
		spefs="top $(call corner_spef,bfw_top,$$corner)"; \
		for entry in $(TOP_INSTANCES); do \
			spefs="$$spefs $${entry%%=*} $(call corner_spef,$${entry#*=},$$corner)"; \
		done; \
		TOP=bfw_top CORNER=$$corner MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(call rev_sdc,bfw_top,$$mode) \
		NETLISTS="$(foreach level,bfw_top $(PARTITION_LEVELS),$(call rev_build,$(level))final.v)" SPEFS="$$spefs" \
		REPORT=$(OWN)/flat_timing/$$mode.$$corner.rpt \
		$(call time_session,scripts/own_checks/flat_timing.tcl,$(OWN)/flat_timing/$$mode.$$corner.log); \
	done; done
	@$(PYTHON) scripts/own_checks/flat_timing.py bfw_top $(OWN)/flat_timing --modes $(OWN_MODES) --corners $(OWN_CORNERS) \
		--instances $(foreach entry,$(TOP_INSTANCES),$(firstword $(subst =, ,$(entry))))

# Clock tree of one level on its routed database: slew at every pin, insertion delay and skew
clock-tree:
	@mkdir -p $(OWN)/clock_tree
	@rm -f $(OWN)/clock_tree/$(LEVEL).*.rpt
	@for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
		LEVEL=$(LEVEL) CORNER=$$corner MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(call rev_sdc,$(LEVEL),$$mode) \
		LAYOUT_SETUP=$(REV_SETUP_$(REV)) DATABASE=$(call rev_build,$(LEVEL))final.odb \
		SPEF=$(call corner_spef,$(LEVEL),$$corner) SLEW_LIMIT=$(CLOCK_SLEW_LIMIT_PS) \
		REPORT=$(OWN)/clock_tree/$(LEVEL).$$mode.$$corner.rpt \
		$(call time_session,scripts/own_checks/clock_tree.tcl,$(OWN)/clock_tree/$(LEVEL).$$mode.$$corner.log); \
	done; done
	@status=0; for figure in slew latency; do \
		$(PYTHON) scripts/own_checks/clock_tree.py $$figure $(LEVEL) $(OWN)/clock_tree --modes $(OWN_MODES) \
			--corners $(OWN_CORNERS) --limit $(CLOCK_SLEW_LIMIT_PS) || status=1; \
	done; exit $$status

# Slew at the top's data pins and partition inputs on its routed database, held to the data limit at the slow corner
TOP_SLEW_LIMIT_PS := 110
TOP_SLEW_JUDGED := slow
.PHONY: top-slew clock-balance
top-slew:
	@mkdir -p $(OWN)/top_slew
	@rm -f $(OWN)/top_slew/*.rpt
	@for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
		LEVEL=bfw_top CORNER=$$corner MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(call rev_sdc,bfw_top,$$mode) \
		LAYOUT_SETUP=$(REV_SETUP_$(REV)) DATABASE=$(call rev_build,bfw_top)final.odb \
		SPEF=$(call corner_spef,bfw_top,$$corner) SLEW_LIMIT=$(TOP_SLEW_LIMIT_PS) \
		REPORT=$(OWN)/top_slew/bfw_top.$$mode.$$corner.rpt \
		$(call time_session,scripts/own_checks/top_slew.tcl,$(OWN)/top_slew/bfw_top.$$mode.$$corner.log); \
	done; done
	@$(PYTHON) scripts/own_checks/top_slew.py bfw_top $(OWN)/top_slew --modes $(OWN_MODES) --corners $(OWN_CORNERS) \
		--limit $(TOP_SLEW_LIMIT_PS) --judged $(TOP_SLEW_JUDGED) --blocks $(words $(TOP_INSTANCES))

# Mean clock arrival at the registers of each level in functional mode. It judges the reports of flat-timing,
# so it runs after that target.
CLOCK_BALANCE_LIMIT_PS := 50
clock-balance:
	@$(PYTHON) scripts/own_checks/clock_balance.py bfw_top $(OWN)/flat_timing --modes func --corners $(OWN_CORNERS) \
		--clock core_clk --levels top $(foreach entry,$(TOP_INSTANCES),$(firstword $(subst =, ,$(entry)))) \
		--limit $(CLOCK_BALANCE_LIMIT_PS)

utilization:
	@$(PYTHON) scripts/own_checks/utilization.py $(LEVEL) $(call rev_build,$(LEVEL))final.def --lef $(OWN_LEFS) \
		--macros-script flow/$(LEVEL)/macros.tcl --target $(UTILIZATION_$(LEVEL))

vt-share:
	@$(PYTHON) scripts/vt_share.py $(call rev_build,$(LEVEL))final.v $(SLVT_LIMIT_PCT) --level $(LEVEL) --blocks $(BLOCKS_$(LEVEL))

hold-share:
	@$(PYTHON) scripts/own_checks/hold_share.py $(LEVEL) $(call rev_build,$(LEVEL))final.def --lef $(OWN_LEFS) \
		--limit $(HOLD_SHARE_$(LEVEL))

# Static IR drop of each level from its whole sign-off run
ir-split:
	@$(PYTHON) scripts/own_checks/ir_split.py build/signoff $(IR_SHARES)

# Cells that the revision's ECO added and moved against the layout it started from, within the caps of eco.mk
# (B0 on A0) and c0.mk (C0 on B0). D0 on C0 counts its spare cells apart from its repair cells, and so does E0's
# spare stage on its hold ECO, whose own count against E0's routed layout takes B0's caps. ECO_REV,
# ECO_BEFORE and ECO_AFTER can be set to judge any pair of DEFs under a revision's caps.
ECO_START_b0 := final.def
ECO_START_c0 := b0/final.def
ECO_START_d0 := c0/final.def
ECO_START_d1 := d0/final.def
ECO_START_e0 := e0/b0.def
ECO_LIMITS_b0 = --added-limit $(B0_ADDED_LIMIT_$(LEVEL)) --moved-limit $(B0_MOVED_LIMIT)
ECO_LIMITS_c0 = $(C0_LIMITS_$(LEVEL))
D0_REPAIR_LIMIT_PCT := 0.2
ECO_LIMITS_d0 = --spare-limit $(SPARE_MAX_PCT_$(LEVEL)) --repair-limit $(D0_REPAIR_LIMIT_PCT) --moved-limit 0
ECO_LIMITS_d1 = --added-limit 0 --added-most 0 --moved-limit 0
ECO_LIMITS_e0 = $(ECO_LIMITS_d0)
ECO_REV ?= $(REV)
ECO_BEFORE ?= build/$(LEVEL)/$(ECO_START_$(ECO_REV))
ECO_AFTER ?= $(call rev_build,$(LEVEL))final.def
eco-changes:
	@$(PYTHON) scripts/own_checks/eco_changes.py $(LEVEL) $(ECO_BEFORE) $(ECO_AFTER) \
		--blocks $(BLOCKS_$(LEVEL)) $(ECO_LIMITS_$(ECO_REV))

# Ports of a revision laid out anew where A0 places them (E0)
.PHONY: pins-kept
pins-kept:
	@$(PYTHON) scripts/own_checks/pins_kept.py $(LEVEL) build/$(LEVEL)/final.def $(call rev_build,$(LEVEL))final.def

# Spare cells of the D0 ECO: every standing cell within reach of a whole spare group, each group complete and
# tied, and the spare share of the level's own cells. SPARE_DEF can name any routed DEF of the level.
SPARE_REACH_UM := 20
SPARE_MIN_PCT_qr_slice := 0.5
SPARE_MAX_PCT_qr_slice := 2
SPARE_MIN_PCT_vector_partition := 0.5
SPARE_MAX_PCT_vector_partition := 2
SPARE_MIN_PCT_bfw_top := 0
SPARE_MAX_PCT_bfw_top := 8
SPARE_DEF ?= $(call rev_build,$(LEVEL))final.def
# D0 leaves every spare open; a metal-only revision that wires some in runs without --unused.
SPARE_FLAGS ?= --unused
spare_halo = $(shell sed -n 's/^set macro_halo \([0-9.]*\) *$$/\1/p' flow/$(1)/macros.tcl)
spare-reach:
	@$(PYTHON) scripts/own_checks/spare_reach.py $(LEVEL) $(SPARE_DEF) --lef $(OWN_LEFS) --halo $(call spare_halo,$(LEVEL)) \
		--reach $(SPARE_REACH_UM) --min-pct $(SPARE_MIN_PCT_$(LEVEL)) --max-pct $(SPARE_MAX_PCT_$(LEVEL)) $(SPARE_FLAGS)

# Supply sources of the top's drop analysis: the bump pads of the integration notes (section Supply), each
# fed over the M9 straps of its net under it. The file is committed and included by the top's configuration,
# so regenerate and commit it whenever the top's M9 straps move.
SUPPLY_PADS := --pitch 50 --pad 20 --origin 376.73 37
SUPPLY_SOURCES := signoff/bfw_top.supply.toml
.PHONY: supply-points supply-points-check
supply-points:
	$(PYTHON) scripts/supply_points.py $(call rev_build,bfw_top)final.def $(SUPPLY_PADS) --out $(SUPPLY_SOURCES) \
		--list build/bfw_top/supply_pads.tsv

supply-points-check:
	@$(PYTHON) scripts/supply_points.py $(call rev_build,bfw_top)final.def $(SUPPLY_PADS) --check $(SUPPLY_SOURCES)

# Every level to GDS, the partitions' views first, as the top reads them
signoff-build:
	$(foreach level,$(PARTITION_LEVELS),$(SUBMAKE) LEVEL=$(level) views &&) $(SUBMAKE) LEVEL=bfw_top gds

# The own scripts and checks, each level that they cover
signoff-own:
	@mkdir -p $(OWN)
	@$(RECORD) flat_timing $(OWN)/flat_timing.log -- $(SUBMAKE) flat-timing
	@$(RECORD) clock_balance $(OWN)/clock_balance.log -- $(SUBMAKE) clock-balance
	@$(RECORD) top_slew $(OWN)/top_slew.log -- $(SUBMAKE) top-slew
	@$(foreach level,$(SIGNOFF_LEVELS),$(RECORD) clock_tree $(OWN)/clock_tree_$(level).log -- $(SUBMAKE) clock-tree LEVEL=$(level);)
	@$(foreach level,$(PARTITION_LEVELS),$(RECORD) utilization $(OWN)/utilization_$(level).log -- $(SUBMAKE) utilization LEVEL=$(level);)
	@$(foreach level,$(SIGNOFF_LEVELS),$(RECORD) vt_share $(OWN)/vt_share_$(level).log -- $(SUBMAKE) vt-share LEVEL=$(level);)
	@$(foreach level,$(SIGNOFF_LEVELS),$(RECORD) hold_share $(OWN)/hold_share_$(level).log -- $(SUBMAKE) hold-share LEVEL=$(level);)
	@$(RECORD) ir_split $(OWN)/ir_split.log -- $(SUBMAKE) ir-split
	@$(if $(REV_SUFFIX),$(foreach level,$(SIGNOFF_LEVELS),$(RECORD) eco_changes $(OWN)/eco_changes_$(level).log -- \
		$(SUBMAKE) eco-changes LEVEL=$(level);))
	@$(if $(filter e0,$(REV)),$(foreach level,$(SIGNOFF_LEVELS),$(RECORD) eco_changes_hold $(OWN)/eco_changes_hold_$(level).log -- \
		$(SUBMAKE) eco-changes LEVEL=$(level) ECO_REV=b0 ECO_BEFORE=build/$(level)/e0/a0.def ECO_AFTER=build/$(level)/e0/b0.def;))
	@$(if $(filter d0 d1 e0,$(REV)),$(foreach level,$(SIGNOFF_LEVELS),$(RECORD) spare_reach $(OWN)/spare_reach_$(level).log -- \
		$(SUBMAKE) spare-reach LEVEL=$(level) $(if $(filter d1,$(REV)),$(if $(filter bfw_top,$(level)),SPARE_FLAGS=));))
	@$(if $(filter d1,$(REV)),$(RECORD) metal_only $(OWN)/metal_only.log -- $(SUBMAKE) LEVEL=bfw_top d1-metal-only;)
	@$(if $(filter d1,$(REV)),$(RECORD) d1_equivalence $(OWN)/d1_equivalence.log -- $(SUBMAKE) LEVEL=bfw_top d1-equivalence;)
	@$(if $(filter d0,$(REV)),$(foreach level,$(SIGNOFF_LEVELS),$(RECORD) d0_equivalence $(OWN)/d0_equivalence_$(level).log -- \
		$(SUBMAKE) d0-equivalence LEVEL=$(level);))
	@$(if $(filter e0,$(REV)),$(foreach level,$(SIGNOFF_LEVELS),$(RECORD) pins_kept $(OWN)/pins_kept_$(level).log -- \
		$(SUBMAKE) pins-kept LEVEL=$(level);))
	@$(if $(filter e0,$(REV)),$(foreach level,$(SIGNOFF_LEVELS),$(RECORD) e0_equivalence $(OWN)/e0_equivalence_$(level).log -- \
		$(SUBMAKE) e0-equivalence LEVEL=$(level);))
	@$(if $(filter c0,$(REV)),$(RECORD) c0_kept $(OWN)/c0_kept.log -- $(SUBMAKE) c0-kept;)
	@$(if $(filter c0,$(REV)),$(RECORD) c0_equivalence $(OWN)/c0_equivalence.log -- \
		$(SUBMAKE) LEVEL=vector_partition c0-equivalence;)
	@$(RECORD) supply_points $(OWN)/supply_points.log -- $(SUBMAKE) supply-points-check
	@$(RECORD) scan_shift $(OWN)/scan_shift_all.log -- $(SUBMAKE) scan-shift-all
	@$(RECORD) scan_shift_top $(OWN)/scan_shift_top.log -- $(SUBMAKE) scan-shift-top
	@$(RECORD) reset_x $(OWN)/reset_x.log -- $(SUBMAKE) reset-x
	@$(RECORD) reset_x_netlist $(OWN)/reset_x_netlist.log -- $(SUBMAKE) reset-x-netlist

# Every revision, each with a summary of its own. B0 starts from A0's routed databases and C0 from B0's.
signoff:
	@start=$$(date +%s); status=0; \
	for rev in $(SIGNOFF_REVISIONS); do $(SUBMAKE) signoff-revision REV=$$rev || status=1; done; \
	for rev in $(SIGNOFF_REVISIONS); do \
		own=build/checks/own$$([ $$rev = a0 ] || echo /$$rev); \
		grep -E '^SIGNOFF ' $$own/summary.txt | sed "s/^/$$rev /"; \
		echo "$$rev own checks: $$(grep -vE '^(SIGNOFF|BUILD) ' $$own/summary.txt | grep -cE ' PASS( |:)') passed, $$(grep -vE '^(SIGNOFF|BUILD) ' $$own/summary.txt | grep -cE ' FAIL( |:)') failed"; \
		grep -E '^(build|bfw_top|qr_slice|vector_partition)' $$own/times.txt | sed "s/^/$$rev time /"; \
	done | tee build/checks/revisions.txt; \
	echo "wall time $$(( ($$(date +%s) - start) / 60 )) min" | tee -a build/checks/revisions.txt; exit $$status

# Whole sign-off runs take up to 36 GB each, so they run one after another. A failed build stops here. Each
# step's wall time and memory peak go to times.txt beside the summary.
# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv, to be committed.
signoff-revision:
	@mkdir -p $(OWN)
	@rm -f $(OWN_SUMMARY) $(OWN)/times.txt
	@$(RECORD) build $(OWN)/build.log -- $(SUBMAKE) $(REV_BUILD_$(REV)) || true
	@if grep -q '^BUILD FAIL' $(OWN_SUMMARY); then $(RECORD) --close; fi
	@$(foreach level,$(REV_LEVELS),$(RECORD) $(level)$(REV_SUFFIX) $(OWN)/signoff_$(level).log --only SIGNOFF -- \
		$(SIGNOFF) run signoff/$(level)$(REV_SUFFIX).toml $(SIGNOFF_FLAGS);)
	@$(SUBMAKE) signoff-own
	@$(RECORD) --close

# Each own script must reject its bad input, with the finding that the fixture's README gives
FIXTURES := tests/fixtures
SELFTEST := build/checks/own/selftest
SELFTEST_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEFS_qr_slice)

FLAT_TIMING_BAD = rm -rf $(SELFTEST)/flat_timing && mkdir -p $(SELFTEST)/flat_timing && \
	TOP=toy_top CORNER=slow MODE=func PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(FIXTURES)/flat_timing/toy.sdc \
	NETLISTS="$(FIXTURES)/flat_timing/toy_top.v $(FIXTURES)/flat_timing/toy_part.v" \
	SPEFS="top $(FIXTURES)/flat_timing/toy_top.spef u_a $(FIXTURES)/flat_timing/toy_part.spef u_b $(FIXTURES)/flat_timing/toy_part.spef" \
	REPORT=$(SELFTEST)/flat_timing/func.slow.rpt $(call time_session,scripts/own_checks/flat_timing.tcl,$(SELFTEST)/flat_timing/func.slow.log); \
	$(PYTHON) scripts/own_checks/flat_timing.py toy_top $(SELFTEST)/flat_timing --modes func --corners slow --instances u_a u_b

CLOCK_SLEW_BAD = rm -rf $(SELFTEST)/clock_slew && mkdir -p $(SELFTEST)/clock_slew && \
	LEVEL=qr_slice CORNER=slow MODE=func PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(FIXTURES)/clock_slew/slow_clock_pin.sdc \
	DATABASE=build/qr_slice/final.odb SPEF=build/qr_slice/final.spef SLEW_LIMIT=$(CLOCK_SLEW_LIMIT_PS) \
	REPORT=$(SELFTEST)/clock_slew/qr_slice.func.slow.rpt $(call time_session,scripts/own_checks/clock_tree.tcl,$(SELFTEST)/clock_slew/session.log); \
	$(PYTHON) scripts/own_checks/clock_tree.py slew qr_slice $(SELFTEST)/clock_slew --modes func --corners slow --limit $(CLOCK_SLEW_LIMIT_PS)

TOP_SLEW_BAD = rm -rf $(SELFTEST)/top_slew && mkdir -p $(SELFTEST)/top_slew && \
	LEVEL=bfw_top CORNER=slow MODE=func PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(FIXTURES)/top_slew/heavy_output.sdc \
	DATABASE=build/bfw_top/final.odb SPEF=build/bfw_top/final.spef SLEW_LIMIT=$(TOP_SLEW_LIMIT_PS) \
	REPORT=$(SELFTEST)/top_slew/bfw_top.func.slow.rpt $(call time_session,scripts/own_checks/top_slew.tcl,$(SELFTEST)/top_slew/session.log); \
	$(PYTHON) scripts/own_checks/top_slew.py bfw_top $(SELFTEST)/top_slew --modes func --corners slow \
		--limit $(TOP_SLEW_LIMIT_PS) --judged slow --blocks $(words $(TOP_INSTANCES))

CLOCK_BALANCE_BAD = rm -rf $(SELFTEST)/clock_balance && mkdir -p $(SELFTEST)/clock_balance && \
	TOP=balance_top CORNER=slow MODE=func PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(FIXTURES)/clock_balance/balance.sdc \
	NETLISTS="$(FIXTURES)/clock_balance/balance_top.v $(FIXTURES)/clock_balance/balance_part.v" \
	SPEFS="top $(FIXTURES)/clock_balance/balance_top.spef u_a $(FIXTURES)/clock_balance/balance_part.spef u_b $(FIXTURES)/clock_balance/balance_part.spef" \
	REPORT=$(SELFTEST)/clock_balance/func.slow.rpt $(call time_session,scripts/own_checks/flat_timing.tcl,$(SELFTEST)/clock_balance/func.slow.log); \
	$(PYTHON) scripts/own_checks/clock_balance.py balance_top $(SELFTEST)/clock_balance --modes func --corners slow \
		--clock clk --levels top u_a u_b --limit $(CLOCK_BALANCE_LIMIT_PS)

SPARE_FIXTURES := $(FIXTURES)/spare_reach
SPARE_REACH_FIXTURE = $(PYTHON) scripts/own_checks/spare_reach.py $(1) $(SPARE_FIXTURES)/$(1).def --lef $(SELFTEST_LEFS) \
	--halo $(call spare_halo,qr_slice) --reach $(SPARE_REACH_UM) --max-pct $(2) $(3)

# $(call must_pass,NAME,FINDING,COMMAND): a good input passes with the finding that the fixture's README gives
define must_pass
	@mkdir -p $(CHECK_OUT)/selftest
	@if ! ( $(3) ) > $(CHECK_OUT)/selftest/$(1).log 2>&1; then \
		echo "SELFTEST FAIL $(1): the check failed its good input"; exit 1; \
	elif ! grep -q -- '$(2)' $(CHECK_OUT)/selftest/$(1).log; then \
		echo "SELFTEST FAIL $(1): the check passed without the expected finding '$(2)'"; exit 1; \
	else \
		echo "selftest $(1): good input passed ($(2))"; \
	fi
endef

# D0's netlist proof: a spare group with open outputs passes, a gate fed one input twice fails
NETLIST_FIXTURES := $(FIXTURES)/netlist_equivalence
NETLIST_PROOF = $(call netlist_proof,pair,$(SELFTEST)/netlist_$(1),$(NETLIST_FIXTURES)/golden.v,$(NETLIST_FIXTURES)/$(1).v,,clk)

# The spare-aware checks, also on their own: make spare-selftest
spare-selftest:
	$(call must_pass,netlist_equivalence_spares,NETLIST EQUIVALENCE PASS: EQUIVALENT.* 3 registers paired.* 1 spare flops,\
		$(call NETLIST_PROOF,spares))
	$(call must_fail,netlist_equivalence_swapped,NETLIST EQUIVALENCE FAIL: the proof ended with exit 1,$(call NETLIST_PROOF,swapped))
	$(call must_fail,metal_only,METAL ONLY FAIL toy: 2 wires or vias changed on the held layers.* high: wire on M5,\
		$(PYTHON) scripts/own_checks/metal_only.py toy $(FIXTURES)/metal_only/before.def $(FIXTURES)/metal_only/after.def \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --held V4 M5 --nets $(FIXTURES)/metal_only/nets.txt)
	$(call must_pass,spare_reach_good,SPARE REACH PASS good: 2 groups,$(call SPARE_REACH_FIXTURE,good,600,--unused))
	$(call must_fail,spare_reach_far,SPARE REACH FAIL far: 1 cells without a group within 20 um.* worst far_0 at 25.0 um,\
		$(call SPARE_REACH_FIXTURE,far,600,--unused))
	$(call must_fail,spare_reach_incomplete,SPARE REACH FAIL incomplete: 1 groups incomplete (spare_g001 lacks xor2),\
		$(call SPARE_REACH_FIXTURE,incomplete,600,--unused))
	$(call must_fail,spare_reach_halo,SPARE REACH FAIL halo: 13 spare cells inside halos,\
		$(call SPARE_REACH_FIXTURE,halo,600,--unused))
	$(call must_fail,spare_reach_used,SPARE REACH FAIL used: 1 spare cells drive nets (spare_g000_buf),\
		$(call SPARE_REACH_FIXTURE,used,600,--unused))
	$(call must_fail,spare_reach_share,SPARE REACH FAIL good: spare share 520.00% over 2%,\
		$(call SPARE_REACH_FIXTURE,good,$(SPARE_MAX_PCT_qr_slice),--unused))
	$(call must_fail,utilization_spares,UTILIZATION FAIL spares: 45.0% is under the target of 54% without the spares,\
		$(PYTHON) scripts/own_checks/utilization.py spares $(FIXTURES)/utilization/spares.def --lef $(SELFTEST_LEFS) \
		--macros-script flow/qr_slice/macros.tcl --target $(UTILIZATION_qr_slice))
	$(call must_fail,hold_share_spares,HOLD SHARE FAIL spares: 11.11% is over 8%,\
		$(PYTHON) scripts/own_checks/hold_share.py spares $(FIXTURES)/hold_share/spares.def --lef $(SELFTEST_LEFS) \
		--limit $(HOLD_SHARE_qr_slice))
	$(call must_fail,vt_share_spares,VT SHARE FAIL spares: SLVT share 33.3% is over 25%,\
		$(PYTHON) scripts/vt_share.py $(FIXTURES)/vt_share/spares.v $(SLVT_LIMIT_PCT) --level spares --blocks)
	$(call must_fail,eco_changes_spares,ECO CHANGES FAIL spares: 31.71% of the cells added as spares over 2%,\
		$(PYTHON) scripts/own_checks/eco_changes.py spares $(FIXTURES)/eco_changes/b0.def $(FIXTURES)/eco_changes/d0.def \
		--blocks $(BLOCKS_qr_slice) --spare-limit $(SPARE_MAX_PCT_qr_slice) --repair-limit 5 --moved-limit 0)
	$(call must_fail,eco_changes_repairs,ECO CHANGES FAIL repairs: 2.44% of the cells added besides spares over 0.2%,\
		$(PYTHON) scripts/own_checks/eco_changes.py repairs $(FIXTURES)/eco_changes/b0.def $(FIXTURES)/eco_changes/d0.def \
		--blocks $(BLOCKS_qr_slice) --spare-limit 40 --repair-limit $(D0_REPAIR_LIMIT_PCT) --moved-limit 0)
	$(call must_pass,scan_shift_spare,SCAN SHIFT PASS scan_spare: .*1 spare flops outside every chain,\
		$(MAKE) --no-print-directory scan-shift-spare)
	$(call must_fail,scan_shift_loose,SCAN SHIFT FAIL scan_loose: 1 scan flops of scan_loose are on no chain.* spare_g000_flop,\
		$(MAKE) --no-print-directory scan-shift-loose)
	$(call must_pass,reset_x_spare,RESET X PASS reset_spare: .*1 spare flops listed,$(MAKE) --no-print-directory reset-x-spare)
	$(call must_fail,reset_x_loose,RESET X FAIL reset_loose: spare flop spare_g000_flop has its clock tied and drives a net,\
		$(MAKE) --no-print-directory reset-x-loose)

signoff-selftest: spare-selftest
	$(call must_fail,flat_timing,FLAT TIMING FAIL toy_top: hold -85,$(FLAT_TIMING_BAD))
	$(call must_fail,clock_slew,CLOCK SLEW FAIL qr_slice: 1 pins over 80 ps in func at slow,$(CLOCK_SLEW_BAD))
	$(call must_fail,clock_latency,CLOCK LATENCY FAIL qr_slice: .* latency line not understood,\
		$(PYTHON) scripts/own_checks/clock_tree.py latency qr_slice $(FIXTURES)/clock_latency --modes func --corners slow)
	$(call must_fail,utilization,UTILIZATION FAIL sparse: 1.0% is under the target of 54%,\
		$(PYTHON) scripts/own_checks/utilization.py sparse $(FIXTURES)/utilization/sparse.def --lef $(SELFTEST_LEFS) \
		--macros-script flow/qr_slice/macros.tcl --target $(UTILIZATION_qr_slice))
	$(call must_fail,hold_share,HOLD SHARE FAIL padded: 17.53% is over 8%,\
		$(PYTHON) scripts/own_checks/hold_share.py padded $(FIXTURES)/hold_share/padded.def --lef $(SELFTEST_LEFS) \
		--limit $(HOLD_SHARE_qr_slice))
	$(call must_fail,eco_changes,ECO CHANGES FAIL moved: 5.00% of the cells moved over 3%,\
		$(PYTHON) scripts/own_checks/eco_changes.py moved $(FIXTURES)/eco_changes/a0.def $(FIXTURES)/eco_changes/b0.def \
		--blocks $(BLOCKS_qr_slice) --added-limit 4 --moved-limit 3)
	$(call must_fail,eco_changes_count,ECO CHANGES FAIL added: 1 cells added over 0,\
		$(PYTHON) scripts/own_checks/eco_changes.py added $(FIXTURES)/eco_changes/a0.def $(FIXTURES)/eco_changes/b0.def \
		--blocks $(BLOCKS_qr_slice) --added-limit 4 --added-most 0 --moved-limit 10)
	$(call must_fail,vt_share,VT SHARE FAIL fast_heavy: SLVT share 50.0% is over 25%,\
		$(PYTHON) scripts/vt_share.py $(FIXTURES)/vt_share/fast_heavy.v $(SLVT_LIMIT_PCT) --level fast_heavy --blocks)
	$(call must_fail,ir_split_share,IR SPLIT FAIL .*bfw_top drops 2.70%.* over its share of 2.5%,\
		$(PYTHON) scripts/own_checks/ir_split.py $(FIXTURES)/ir_split bfw_top=2.5 qr_slice=0.5)
	$(call must_fail,ir_split_missing,IR SPLIT FAIL .*vector_partition/report.json: the ir check was not run,\
		$(PYTHON) scripts/own_checks/ir_split.py $(FIXTURES)/ir_split bfw_top=2.5 vector_partition=0.5)
	$(call must_fail,supply_points_off_strap,SUPPLY POINTS FAIL: VDD pad at .37.* lands on no VDD strap,\
		$(PYTHON) scripts/supply_points.py $(FIXTURES)/supply_points/two_pairs.def --pitch 50 --pad 16 --origin 37 30 \
		--out $(SELFTEST)/supply_points.toml)
	$(call must_fail,supply_points_stale,SUPPLY POINTS FAIL: .*stale.toml differs from the sources,\
		$(PYTHON) scripts/supply_points.py $(FIXTURES)/supply_points/two_pairs.def --pitch 50 --pad 16 --origin 12 10 \
		--shift 0 25 --check $(FIXTURES)/supply_points/stale.toml)
	$(call must_fail,top_slew,TOP SLEW FAIL bfw_top: .*over 110 ps in func at slow.* on wgt_valid,$(TOP_SLEW_BAD))
	$(call must_fail,clock_balance,CLOCK BALANCE FAIL balance_top: clk spread [0-9.]* ps over 50 ps in func at slow.* u_b at,\
		$(CLOCK_BALANCE_BAD))
	$(call must_fail,mutant_proof,mutant 17 at csi_rx: NOT PROVED.* outputs differ,\
		$(PYTHON) scripts/mutant_proofs/prove.py --out $(SELFTEST)/mutant_proofs --mutant 17 csi_rx \
		tests/mutants/17_csi_rx_count_stuck.patch)

include handoff.mk

# CI sign-off steps: lock, design and bench (with mutants) on RTL, and the early check of every level

LEVELS := qr_slice vector_partition bfw_top
SIGNOFF ?= signoff

include checks.mk

.PHONY: ci-signoff ci-early ci-checks ci-selftest

# Bench and mutants run once, on the top: its design holds every module of both partitions.
ci-signoff:
	python3 scripts/mkdesign.py --check
	python3 scripts/mkdesign.py --revision c0 --check
	python3 scripts/mkdesign.py --revision d1 --check
	python3 scripts/mkdesign.py --revision e0 --check
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/bfw_top.toml --only lock,design,bench,mutants
	$(SIGNOFF) run signoff/qr_slice.toml --only lock,design,bench
	$(SIGNOFF) run signoff/vector_partition.toml --only lock,design,bench

ci-early: early
	$(SIGNOFF) run signoff/qr_slice.toml --early build/qr_slice/early.def
	$(SIGNOFF) run signoff/vector_partition.toml --early build/vector_partition/synth.v
	$(SIGNOFF) run signoff/bfw_top.toml --early build/bfw_top/synth.v

# Own checks: the reset simulation from X on the RTL, and scan shift through the slice's placed chains
ci-checks: ci-flow
	$(MAKE) reset-x
	$(MAKE) LEVEL=qr_slice scan-shift

# Each own check must reject its bad input, with the finding that the fixture names.
# $(call must_fail,NAME,FINDING,COMMAND)
define must_fail
	@mkdir -p $(CHECK_OUT)/selftest
	@if ( $(3) ) > $(CHECK_OUT)/selftest/$(1).log 2>&1; then \
		echo "SELFTEST FAIL $(1): the check passed its bad input"; exit 1; \
	elif ! grep -q -- '$(2)' $(CHECK_OUT)/selftest/$(1).log; then \
		echo "SELFTEST FAIL $(1): the check failed without the expected finding '$(2)'"; exit 1; \
	else \
		echo "selftest $(1): bad input rejected ($(2))"; \
	fi
endef

ci-selftest: ci-flow
	$(call must_fail,floorplan,faces its pins to the core edge,\
		$(PYTHON) scripts/check_floorplan.py qr_slice tests/fixtures/floorplan/turned_sram.def \
		tests/fixtures/floorplan/turned_sram.chains --settings flow/qr_slice/settings.tcl \
		--lef $(CELL_LEFS) $(MACRO_LEFS_qr_slice))
	$(call must_fail,flow_checks,constraint matches nothing: get_pins u_no_such_register/D,\
		$(MAKE) --no-print-directory build/checks/selftest/unmatched.checks || { cat build/checks/selftest/unmatched.checks; exit 1; })
	$(call must_fail,scan_shift,SCAN SHIFT FAIL scan_toy,$(MAKE) --no-print-directory scan-shift-bad)
	$(call must_fail,reset_x,RESET X FAIL reset_toy,$(MAKE) --no-print-directory reset-x-bad)
	$(call must_fail,design,DESIGN FAIL,$(PYTHON) scripts/mkdesign.py --check --designs tests/fixtures/designs)

# The slice's global placement under constraints with one unmatched query
build/checks/selftest/unmatched.checks: LEVEL := qr_slice
build/checks/selftest/unmatched.checks: FLOW_SDC := tests/fixtures/flow_checks/unmatched.sdc
build/checks/selftest/unmatched.checks: FORCE
	@mkdir -p $(dir $@)
	$(call layout_check,flow/checks.tcl,build/qr_slice/global.odb,$@)

# C0: the committed cases against the patched generator, the unit testbenches of the changed units, and the
# top bench on the patched copy
.PHONY: ci-c0
ci-c0:
	$(MAKE) c0-cases-check
	$(MAKE) c0-unit
	$(SIGNOFF) run signoff/bfw_top.c0.toml --only lock,design,bench
	$(call must_fail,c0_kept,C0 KEPT FAIL: tests/fixtures/eco_changes/b0.def differs,\
		$(MAKE) --no-print-directory c0-kept C0_KEPT="tests/fixtures/eco_changes/a0.def tests/fixtures/eco_changes/b0.def")
	@sed '$$s/$$/0/' eco/c0/cases.patch > build/c0/cases.stale
	$(call must_fail,c0_cases,C0 CASES FAIL: build/c0/cases.stale differs,$(MAKE) --no-print-directory c0-cases-check C0_CASES=build/c0/cases.stale)

ci: ci-checks ci-selftest ci-c0 spare-selftest
include signoff.mk

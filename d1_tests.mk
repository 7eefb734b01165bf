# D1: checks of the idle word on the patched copy, included by d1.mk

.PHONY: d1-cases-check d1-unit ci-d1

# The committed cases patch must be what eco/d1/make_cases_patch.sh writes. D1_CASES names the patch to
# compare, so that the selftest can hand it a stale one.
D1_CASES ?= eco/d1/cases.patch
d1-cases-check:
	@mkdir -p build/d1
	@bash eco/d1/make_cases_patch.sh build/d1/cases.fresh > build/d1/cases.log 2>&1 \
		|| { echo "D1 CASES FAIL: the generator failed, see build/d1/cases.log"; exit 1; }
	@if cmp -s build/d1/cases.fresh $(D1_CASES); then echo "D1 CASES PASS: $(D1_CASES) is what the patched generator writes"; \
	else echo "D1 CASES FAIL: $(D1_CASES) differs from what the patched generator writes"; exit 1; fi

# Unit testbench of the decoder on the patched copy, or on the RTL tree that D1_RTL names
d1-unit:
	@FOUR_STATE_SIM="$(FOUR_STATE_SIM)" D1_RTL="$(D1_RTL)" sh eco/d1/unit/run.sh

# The unit testbench must reject the C0 decoder, which drops a packet at an idle word. The selftests go first,
# so that build/d1/unit keeps the logs of the patched copy. Then the top bench on the patched copy.
ci-d1: c0-source
	@mkdir -p build/d1
	@sed '$$s/$$/0/' eco/d1/cases.patch > build/d1/cases.stale
	$(call must_fail,d1_cases,D1 CASES FAIL: build/d1/cases.stale differs,\
		$(MAKE) --no-print-directory d1-cases-check D1_CASES=build/d1/cases.stale)
	$(call must_fail,d1_unit,idle word before payload word 0 of 3: cfg_discard 1,\
		$(MAKE) --no-print-directory d1-unit D1_RTL=$(CURDIR)/$(C0_SRC)/rtl)
	$(MAKE) d1-cases-check
	$(MAKE) d1-unit
	$(SIGNOFF) run signoff/bfw_top.d1.toml --only lock,design,bench

ci: ci-d1

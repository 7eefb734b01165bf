# E0: checks of the repairs on the patched copy, included by e0.mk

.PHONY: e0-cases-check ci-e0

E0_COMMA := ,

# The committed cases patch must be what eco/e0/make_cases_patch.sh writes. E0_CASES names the patch to
# compare, so that the selftest can hand it a stale one.
E0_CASES ?= eco/e0/cases.patch
e0-cases-check:
	@mkdir -p build/e0
	@bash eco/e0/make_cases_patch.sh build/e0/cases.fresh > build/e0/cases.log 2>&1 \
		|| { echo "E0 CASES FAIL: the generator failed, see build/e0/cases.log"; exit 1; }
	@if cmp -s build/e0/cases.fresh $(E0_CASES); then echo "E0 CASES PASS: $(E0_CASES) is what the patched generator writes"; \
	else echo "E0 CASES FAIL: $(E0_CASES) differs from what the patched generator writes"; exit 1; fi

# Each repair's test must fail on the delivered D1 RTL, with the finding of its fault: the held decision's job
# carries the weights of the vectors sent after the reset, the large-shift case is one ulp off, and the
# coefficient-wrap case takes the wrong sign in a QR step. The kept-pin check must refuse a moved port. Then
# the whole E0 bench on the repaired copy.
ci-e0: d1-source e0-source
	@sed '$$s/$$/0/' eco/e0/cases.patch > build/e0/cases.stale
	$(call must_fail,e0_cases,E0 CASES FAIL: build/e0/cases.stale differs,\
		$(MAKE) --no-print-directory e0-cases-check E0_CASES=build/e0/cases.stale)
	$(call must_fail,e0_held_decision,weights of subband 0 match no expected job,\
		FLOW_HOME=$(FLOW_HOME) bash eco/e0/bench_on.sh build/d1/src/rtl +test=reset_fh +seed=9)
	$(call must_fail,e0_large_shift,layer 2 (-1437$(E0_COMMA)591) against (-1436$(E0_COMMA)591),\
		FLOW_HOME=$(FLOW_HOME) bash eco/e0/bench_on.sh build/d1/src/rtl +test=numerics +seed=7)
	$(call must_fail,e0_coefficient_wrap,layer 0 (1169$(E0_COMMA)100) against (860$(E0_COMMA)113),\
		FLOW_HOME=$(FLOW_HOME) bash eco/e0/bench_on.sh build/d1/src/rtl +test=numerics +seed=7)
	$(call must_fail,pins_kept,PINS KEPT FAIL toy: 1 ports moved or reshaped (b),\
		$(PYTHON) scripts/own_checks/pins_kept.py toy tests/fixtures/pins_kept/earlier.def tests/fixtures/pins_kept/moved.def)
	$(MAKE) e0-cases-check
	$(SIGNOFF) run signoff/bfw_top.e0.toml --only lock,design,bench --out build/signoff_ci/bfw_top.e0

ci: ci-e0

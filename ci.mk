# CI sign-off steps: lock, design and bench (with mutants) on RTL, and the early check of every level

LEVELS := qr_slice vector_partition bfw_top
SIGNOFF ?= signoff

.PHONY: ci-signoff ci-early

# Bench and mutants run once, on the top: its design holds every module of both partitions.
ci-signoff:
	python3 scripts/mkdesign.py --check
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/bfw_top.toml --only lock,design,bench,mutants
	$(SIGNOFF) run signoff/qr_slice.toml --only lock,design,bench
	$(SIGNOFF) run signoff/vector_partition.toml --only lock,design,bench

ci-early: early
	$(SIGNOFF) run signoff/qr_slice.toml --early build/qr_slice/early.def
	$(SIGNOFF) run signoff/vector_partition.toml --early build/vector_partition/synth.v
	$(SIGNOFF) run signoff/bfw_top.toml --early build/bfw_top/synth.v

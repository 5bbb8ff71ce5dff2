# Cuero-GSCH receive grant scheduler

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/layout.mk
include tools/tools.mk
include tests/checks.mk

.PHONY: bench ci signoff early $(foreach level,$(LEVELS),signoff-$(level))

# Testbench and mutants on the RTL
bench:
	signoff run signoff/gsch_top.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/gsch_top.bench

early: $(foreach level,$(LEVELS),early-$(level))

# Every landing: the testbench and its mutants, the slice through global placement with
# its netlist proved against the RTL, the constraints of every level, and the floorplan
# and scan targets.
# Each step runs even after a failure, and the last line counts them.
CI_STEPS := tools-present bench place-gsch_slice eq-placed-gsch_slice \
    early-gsch_slice early-gsch_engine early-gsch_top check-floorplan-gsch_slice

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	    else failed=$$((failed + 1)); result=FAILED; fi; \
	    echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off, one level at a time, partitions before the top
signoff:
	$(MAKE) signoff-gsch_slice
	$(MAKE) signoff-gsch_engine
	$(MAKE) signoff-gsch_top

$(foreach level,$(LEVELS),signoff-$(level)): signoff-%: gds-%
	signoff run signoff/$*.toml

# Cuero-GSCH receive grant scheduler

SHELL := /bin/bash
.DEFAULT_GOAL := ci

# Speed grade. Empty is the 900 MHz base; GRADE=1ghz builds the 1.0 GHz grade
# from the same scripts into a build folder of its own, with its own
# constraints, configurations and RTL copy. Targets named LEVEL_1ghz or
# CHECK-1ghz run the base's target in the grade (flow/grade.mk).
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
BUILD := $(abspath build)$(if $(GRADE),/$(GRADE))

include flow/grade.mk
include flow/layout.mk
ifeq ($(GRADE),)
include flow/eco1.mk
endif
include flow/handoff.mk
include flow/eco2.mk
include tools/tools.mk
include tests/checks.mk
ifeq ($(GRADE),)
include tests/eco/checks.mk tests/eco/model.mk tests/handoff/names.mk tests/eco2/eco2.mk
endif

.PHONY: bench bench-1ghz ci signoff early $(foreach level,$(LEVELS),signoff-$(level)) signoff-gsch_top-rev2

# Testbench and mutants on the RTL
bench:
	signoff run signoff/gsch_top$(GRADE_SUFFIX).toml -j 8 --only lock,design,bench,mutants,coverage --out build/signoff/gsch_top$(GRADE_SUFFIX).bench

early: $(foreach level,$(LEVELS),early-$(level))

# The grade's testbench, coverage and mutants, on its patched RTL copy. With no patch
# in eco/1ghz the grade's RTL is rtl/ itself, which the base's bench run judges in the
# same cycles, so the step says so and passes. The grade's whole sign-off runs the bench
# at its own 1.0 ns period.
bench-1ghz:
	@if [ -n "$(wildcard eco/1ghz/*.patch)" ]; then \
	    $(MAKE) --no-print-directory GRADE=1ghz rtl && \
	    signoff run signoff/gsch_top_1ghz.toml -j 8 --only lock,design,bench,mutants,coverage --out build/signoff/gsch_top_1ghz.bench; \
	else echo "bench-1ghz: not run, eco/1ghz holds no patch, so the grade's RTL is rtl/, which the base's bench run judges"; fi

# Every landing: the testbench and its mutants, the slice through global placement with
# its netlist proved against the RTL, the constraints of every level of the base and the
# 1.0 GHz grade, and the floorplan and scan targets. The grade's testbench runs only where
# its RTL differs from the base's (bench-1ghz).
# Each step runs even after a failure, and the last line counts them.
CI_STEPS := tools-present bench place-gsch_slice eq-placed-gsch_slice \
    early-gsch_slice early-gsch_engine early-gsch_top check-floorplan-gsch_slice \
    early-gsch_slice_1ghz early-gsch_engine_1ghz early-gsch_top_1ghz bench-1ghz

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

# Release run: both revisions and the 1.0 GHz grade rebuilt to GDS, ECO 1
# on the released tops of both revisions, ECO 2 on the released partitions
# of the base and the grade with the shipping tops streamed around them, the
# whole sign-off of every level that ships, one at a time, partitions first,
# and the own checks on the same layouts, with the final DEFs against the
# records of releases 1.2, 1.3 and 1.4, and the base's and the grade's
# hand-off views loaded together.
# The levels that ECO 1 and ECO 2 start from are rebuilt but ship no more,
# and are not signed off again. Each step runs even after a failure; a
# sign-off counts as passed only with SIGNOFF PASS, and OPEN is listed as
# open.
# The grade's hand-off views and their checks
GRADE_HANDOFF_STEPS := handoff-1ghz check-handoff-sdc-1ghz check-handoff-model-1ghz check-handoff-model-context-1ghz

ECO2_LEVELS := gsch_slice-eco2 gsch_engine-eco2 gsch_top-eco2 gsch_top-rev2-eco2 \
    gsch_slice_1ghz-eco2 gsch_engine_1ghz-eco2 gsch_top_1ghz-eco2
GDS_LEVELS := gsch_slice gsch_engine gsch_top gsch_top-rev2 gsch_top-eco1 gsch_top-rev2-eco1 \
    gsch_slice_1ghz gsch_engine_1ghz gsch_top_1ghz $(ECO2_LEVELS)
SIGNOFF_LEVELS := $(ECO2_LEVELS)
SIGNOFF_CHECKS := check-base-defs check-grade-defs check-shipping-defs $(foreach level,$(LEVELS),check-floorplan-$(level)) check-floorplan-gsch_top-rev2 \
    check-eco1-defs check-eco2-target check-eco2-top-defs checks checks-eco1 $(foreach level,gsch_top-eco1 gsch_top-rev2-eco1,check-clock-$(level) flat-timing-$(level)) \
    handoff-released handoff check-handoff-sdc check-handoff-model check-handoff-model-context check-eco1-model \
    $(foreach level,$(LEVELS),check-floorplan-$(level)_1ghz) checks-1ghz check-clock-1ghz flat-timing-1ghz \
    $(GRADE_HANDOFF_STEPS) check-handoff-names \
    check-base-defs-fault check-grade-defs-fault check-shipping-defs-fault check-handoff-names-fault check-eco1-defs-fault check-eco1-model-fault \
    check-eco2-target-fault check-eco2-top-defs-fault check-pins-fault check-pins-frame-fault check-blackbox-markers-fault \
    check-handoff-sdc-fault check-handoff-model-fault check-handoff-model-context-fault check-handoff-model-context-floor-fault \
    check-handoff-sdc-fault-1ghz check-handoff-model-fault-1ghz check-handoff-model-context-fault-1ghz \
    check-handoff-model-context-floor-fault-1ghz
SIGNOFF_SUMMARY := build/signoff/summary.txt

# Flags of every whole sign-off. The release run gives --release, which
# applies sign-off's release bars: nothing may be open, and an extra bench
# no longer counts towards the mutants and coverage.
SIGNOFF_FLAGS ?=

signoff:
	@mkdir -p $(dir $(SIGNOFF_SUMMARY))
	@echo "Release run on $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes'), $$(signoff --version), whole sign-offs with --release" > $(SIGNOFF_SUMMARY)
	@for step in $(foreach level,$(GDS_LEVELS),gds-$(level)) $(foreach level,$(SIGNOFF_LEVELS),signoff-$(level)) $(SIGNOFF_CHECKS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory -j 4 SIGNOFF_FLAGS=--release $$step > build/signoff/$$step.log 2>&1; status=$$?; \
	    verdict=$$(grep -hoE '^SIGNOFF [A-Z]+' build/signoff/$$step.log | tail -1); \
	    if [ $$status -ne 0 ]; then result=FAILED; \
	    elif [ -n "$$verdict" ] && [ "$$verdict" != "SIGNOFF PASS" ]; then result="$${verdict#SIGNOFF }"; \
	    else result=passed; fi; \
	    echo "signoff: $$step $$result in $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_SUMMARY); \
	done
	@passed=$$(grep -c ' passed in ' $(SIGNOFF_SUMMARY)); steps=$$(grep -c '^signoff: ' $(SIGNOFF_SUMMARY)); \
	echo "$$passed of $$steps steps passed" | tee -a $(SIGNOFF_SUMMARY); \
	test $$passed -eq $$steps

$(foreach level,$(LEVELS),signoff-$(level)): signoff-%: gds-%
	signoff run signoff/$*$(GRADE_SUFFIX).toml $(SIGNOFF_FLAGS)

signoff-gsch_top-rev2: gds-gsch_top-rev2
	signoff run signoff/gsch_top_rev2.toml $(SIGNOFF_FLAGS)

# ECO 1 on the routed tops: the ECO'd final DEF of each revision against its released one

ECO1_CHECKS := $(BUILD)/checks/eco1
ECO1_REVISIONS ?= base rev2

ECO1_RELEASED_DEF_base ?= $(abspath build)/gsch_top/final/gsch_top.def
ECO1_DEF_base ?= $(abspath build)/gsch_top-eco1/final/gsch_top.def
ECO1_RELEASED_DEF_rev2 ?= $(abspath build)/gsch_top-rev2/final/gsch_top.def
ECO1_DEF_rev2 ?= $(abspath build)/gsch_top-rev2-eco1/final/gsch_top.def

# Nets that the router may rewire beside the ECO's own nets
ECO1_MAX_OTHER_REWIRED_base ?= 0
ECO1_MAX_OTHER_REWIRED_rev2 ?= 0

eco1_compare = $(PYTHON_EXE) tests/eco/compare_defs.py $(ECO1_RELEASED_DEF_$(1)) $(2) \
    --max-other-rewired $(ECO1_MAX_OTHER_REWIRED_$(1))

# Prints the report's first line, its FAIL lines and its verdict. Only an
# exit of 0 with a PASS verdict passes.
define eco1_defs_run
status=0; $(call eco1_compare,$(1),$(ECO1_DEF_$(1))) > $(ECO1_CHECKS)/$(1).defs.rpt || status=$$?; \
head -n 1 $(ECO1_CHECKS)/$(1).defs.rpt; \
grep '^FAIL ' $(ECO1_CHECKS)/$(1).defs.rpt | grep -v '^FAIL compare_defs:' | head -n 20; \
tail -n 1 $(ECO1_CHECKS)/$(1).defs.rpt; \
if [ $$status -ne 0 ] || ! tail -n 1 $(ECO1_CHECKS)/$(1).defs.rpt | grep -q '^PASS compare_defs:'; then \
    echo "FAIL check-eco1-defs $(1): exit $$status, report $(ECO1_CHECKS)/$(1).defs.rpt"; failed=1; fi;
endef

# Both revisions run even when the first fails.
check-eco1-defs:
	@mkdir -p $(ECO1_CHECKS)
	@failed=0; $(foreach revision,$(ECO1_REVISIONS),$(call eco1_defs_run,$(revision))) exit $$failed

# The base's ECO'd DEF with one other cell moved by one placement site must
# fail, with that cell as its only component finding.
ECO1_FAULT_RULE := tests/cases/eco1/move_input81.awk
ECO1_FAULT_CELL := input81

check-eco1-defs-fault:
	@mkdir -p $(ECO1_CHECKS)
	@test -f $(ECO1_DEF_base) || { echo "FAIL check-eco1-defs-fault: no $(ECO1_DEF_base)"; exit 1; }
	@awk -f $(ECO1_FAULT_RULE) $(ECO1_DEF_base) > $(ECO1_CHECKS)/base_moved.def
	@test "$$(diff $(ECO1_DEF_base) $(ECO1_CHECKS)/base_moved.def | grep -c '^[<>]')" -eq 2 || \
	    { echo "FAIL check-eco1-defs-fault: $(ECO1_FAULT_RULE) did not change exactly one line of $(ECO1_DEF_base)"; exit 1; }
	@status=0; $(call eco1_compare,base,$(ECO1_CHECKS)/base_moved.def) > $(ECO1_CHECKS)/base_moved.defs.rpt || status=$$?; \
	grep '^FAIL ' $(ECO1_CHECKS)/base_moved.defs.rpt | head -n 20; \
	if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL component ' $(ECO1_CHECKS)/base_moved.defs.rpt)" -eq 1 ] \
	    && grep -q '^FAIL component $(ECO1_FAULT_CELL): moved ' $(ECO1_CHECKS)/base_moved.defs.rpt; then \
	    echo "PASS check-eco1-defs-fault: the comparison failed on the moved $(ECO1_FAULT_CELL) alone among the components"; \
	else echo "FAIL check-eco1-defs-fault: exit $$status, the moved $(ECO1_FAULT_CELL) alone was not caught"; exit 1; fi

.PHONY: check-eco1-defs check-eco1-defs-fault

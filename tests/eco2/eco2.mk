# ECO 2's target on the partitions of the base and the grade: the ECO'd DEF
# against the released one

ECO2_CHECKS := $(abspath build)/checks/eco2
ECO2_TARGET_LEVELS := gsch_slice gsch_engine gsch_slice_1ghz gsch_engine_1ghz
ECO2_MEMORIES := fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128
ECO2_MEMORY_LEFS := $(foreach memory,$(ECO2_MEMORIES),$(LAYOUT_PLATFORM)/lef/$(memory).lef)

eco2_compare = $(PYTHON_EXE) tests/eco2/compare_eco2.py --released $(1) --eco $(2) \
    --lef $(ECO2_MEMORY_LEFS) --memories $(ECO2_MEMORIES) --label $(3)

# Every level runs even when one fails.
check-eco2-target:
	@mkdir -p $(ECO2_CHECKS)
	@failed=0; for level in $(ECO2_TARGET_LEVELS); do \
	    case $$level in *_1ghz) folder=$(abspath build)/1ghz/$${level%_1ghz};; *) folder=$(abspath build)/$$level;; esac; \
	    name=$${level%_1ghz}; \
	    $(call eco2_compare,$$folder/final/$$name.def,$$folder/eco2/$$name.def,$$level) > $(ECO2_CHECKS)/$$level.rpt; status=$$?; \
	    cat $(ECO2_CHECKS)/$$level.rpt; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(ECO2_CHECKS)/$$level.rpt)" != "PASS $$level" ]; then failed=1; fi; \
	done; exit $$failed

# Bad ECO'd slices: each must fail, with the finding named beside it.
ECO2_FAULTS := unchanged:0-of-602 rail_via:is-not-a-grid-via-on-a-memory cell_moved:differ-outside \
    via_moved:wiring-differs tall_m4:an-even-multiple past_pin:leaves-the-memory-pin cuts_moved:changes-more-than-M4

check-eco2-target-fault:
	@mkdir -p $(ECO2_CHECKS)/fault
	@$(PYTHON_EXE) tests/eco2/fault_cases.py $(abspath build)/gsch_slice/final/gsch_slice.def \
	    $(abspath build)/gsch_slice/eco2/gsch_slice.def $(ECO2_CHECKS)/fault
	@failed=0; for fault in $(ECO2_FAULTS); do \
	    name=$${fault%%:*}; expected="$$(echo $${fault#*:} | tr - ' ')"; \
	    $(call eco2_compare,$(abspath build)/gsch_slice/final/gsch_slice.def,$(ECO2_CHECKS)/fault/$$name.def,$$name) \
	        > $(ECO2_CHECKS)/fault/$$name.rpt; status=$$?; \
	    if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(ECO2_CHECKS)/fault/$$name.rpt)" = "FAIL $$name" ] \
	        && grep -q "$$expected" $(ECO2_CHECKS)/fault/$$name.rpt; then \
	        echo "fault $$name failed as expected: $$(grep -m 1 '^FAIL' $(ECO2_CHECKS)/fault/$$name.rpt)"; \
	    else echo "FAIL fault $$name: exit $$status, '$$expected' not found in $(ECO2_CHECKS)/fault/$$name.rpt"; failed=1; fi; \
	done; exit $$failed

.PHONY: check-eco2-target check-eco2-target-fault

# The ECO 2 tops' DEFs against the release's record. Sign-off refuses a
# [frozen] start that equals the final layout, so this check holds the tops'
# own layout in its place.
ECO2_TOP_DEFS_RECORD ?= runs/release-1.7-eco2-top-defs.sha256
ECO2_TOP_DEFS := gsch_top-eco2/final/gsch_top.def gsch_top-rev2-eco2/final/gsch_top.def 1ghz/gsch_top-eco2/final/gsch_top.def
$(eval $(call defs_check,eco2-top,ECO2_TOP_DEFS_RECORD,ECO2_TOP_DEFS,1.7,the ECO 2 tops,gsch_top-eco2/final/gsch_top.def))

# Timing models of the ECO 1 tops against the released models, arc by arc

ECO1_RELEASED_MODELS ?= $(abspath build)/handoff/released
ECO1_MODEL_REVISIONS := base rev2
ECO1_MODEL_CORNERS := ss tt ff
ECO1_MODEL_REPORTS = $(BUILD)/checks/eco1
ECO1_MODEL_SCRIPTS := tests/eco/compare_liberty.py tests/eco/model_bounds.txt
ECO1_MODEL_COMPARE = $(PYTHON_EXE) tests/eco/compare_liberty.py --bounds tests/eco/model_bounds.txt

# Every comparison runs, and the target fails after the last one if any failed.
# The models are not prerequisites, so that the check never starts a hand-off build.
check-eco1-model: $(ECO1_MODEL_SCRIPTS)
	@mkdir -p $(ECO1_MODEL_REPORTS); failed=""; unread=""; \
	for revision in $(ECO1_MODEL_REVISIONS); do for corner in $(ECO1_MODEL_CORNERS); do \
	    report=$(ECO1_MODEL_REPORTS)/$$revision.model.$$corner.rpt; \
	    rm -f $$report; status=0; \
	    $(ECO1_MODEL_COMPARE) --corner $$corner --report $$report \
	        $(ECO1_RELEASED_MODELS)/$$revision/gsch_top.$$corner.lib $(HANDOFF_BUILD)/$$revision/gsch_top.$$corner.lib \
	        || status=$$?; \
	    case $$status in 0) ;; 1) failed="$$failed $$revision/$$corner" ;; *) unread="$$unread $$revision/$$corner" ;; esac; \
	done; done; \
	if [ -n "$$failed$$unread" ]; then \
	    echo "FAIL check-eco1-model: over the bounds:$${failed:- none}, not compared:$${unread:- none}"; exit 1; fi; \
	echo "PASS check-eco1-model: $(words $(ECO1_MODEL_REVISIONS)) revisions at $(words $(ECO1_MODEL_CORNERS)) corners within the bounds of tests/eco/model_bounds.txt"

# The fault case: arr_valid's setup 5 ps higher, over its bound of 2 ps, in a
# copy of the released base model at FF, compared with that model itself. It
# must fail on that arc alone.
ECO1_MODEL_FAULT = $(ECO1_MODEL_REPORTS)/fault
check-eco1-model-fault: $(ECO1_MODEL_SCRIPTS) tests/cases/eco1/arr_valid_setup.awk
	@mkdir -p $(ECO1_MODEL_FAULT)
	awk -f tests/cases/eco1/arr_valid_setup.awk $(ECO1_RELEASED_MODELS)/base/gsch_top.ff.lib > $(ECO1_MODEL_FAULT)/gsch_top.ff.lib
	! cmp -s $(ECO1_RELEASED_MODELS)/base/gsch_top.ff.lib $(ECO1_MODEL_FAULT)/gsch_top.ff.lib
	@status=0; $(ECO1_MODEL_COMPARE) --corner ff --report $(ECO1_MODEL_FAULT)/base.model.ff.rpt \
	    $(ECO1_RELEASED_MODELS)/base/gsch_top.ff.lib $(ECO1_MODEL_FAULT)/gsch_top.ff.lib || status=$$?; \
	failures=$$(grep -cE '  FAIL( |$$)' $(ECO1_MODEL_FAULT)/base.model.ff.rpt); \
	if [ $$status -eq 1 ] && [ "$$failures" -eq 1 ] \
	    && grep -qE '^arr_valid +clk +setup_rising +\+5\.000 ps +2\.000  FAIL' $(ECO1_MODEL_FAULT)/base.model.ff.rpt; then \
	    echo "PASS check-eco1-model-fault: the comparison failed on arr_valid's setup arc alone"; \
	else echo "FAIL check-eco1-model-fault: exit $$status with $$failures FAIL lines, arr_valid's setup alone was not caught"; exit 1; fi

.PHONY: check-eco1-model check-eco1-model-fault

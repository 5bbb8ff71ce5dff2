# The base's and the grade's hand-off views in one chip library

# Folders as they stand. The check reads them and never remakes a view or
# a layout: its steps always run and depend on no build product.
NAMES_BASE ?= $(abspath build)/handoff/base
NAMES_GRADE ?= $(abspath build)/1ghz/handoff/base
NAMES_GRADE_LABEL ?= 1ghz
NAMES_SUFFIX ?= _1ghz
NAMES_FAULT ?= $(abspath build)/1ghz/handoff/built/base
NAMES_WORK ?= $(abspath build)/handoff/names
NAMES_TOP := gsch_top
NAMES_LEVELS := gsch_top gsch_slice gsch_engine
NAMES_CORNERS := SS TT FF
NAMES_THREADS := 4
NAMES_SCRIPTS := tests/handoff/names_timer.tcl tests/handoff/names_gds.py tests/handoff/compare_names.py

# $(1) case, $(2) grade's folder, $(3) grade's suffix, $(4) corner
define names_session
$(NAMES_WORK)/$(1)/timer.$(call layout_lower,$(4)).rpt: FORCE
	rm -f $$@
	$(call run_router,NAMES_PLATFORM=$(LAYOUT_PLATFORM) NAMES_CORNER=$(4) NAMES_BASE=$(NAMES_BASE) NAMES_GRADE=$(2) \
	  NAMES_SUFFIX=$(3) NAMES_LABEL=$(NAMES_GRADE_LABEL) NAMES_LEVELS="$(NAMES_LEVELS)" NAMES_WORK=$(NAMES_WORK)/$(1) \
	  NAMES_OUTPUT=$$@ NAMES_THREADS=$(NAMES_THREADS),tests/handoff/names_timer.tcl,$(NAMES_WORK)/$(1)/timer.$(call layout_lower,$(4)).log,$(NAMES_THREADS))
endef

# $(1) case, $(2) grade's folder, $(3) grade's suffix
define names_gds
$(NAMES_WORK)/$(1)/gds.rpt: FORCE
	rm -f $$@
	mkdir -p $$(@D)
	$(PYTHON_EXE) tests/handoff/names_gds.py --base $(NAMES_BASE)/$(NAMES_TOP).gds --grade $(2)/$(NAMES_TOP)$(3).gds \
	  --label $(NAMES_GRADE_LABEL) --out $$@ > $(NAMES_WORK)/$(1)/gds.log 2>&1 || (tail -5 $(NAMES_WORK)/$(1)/gds.log; false)
endef

names_reports = $(foreach corner,$(NAMES_CORNERS),$(NAMES_WORK)/$(1)/timer.$(call layout_lower,$(corner)).rpt)

# $(1) case, $(2) GDS report
names_compare = $(PYTHON_EXE) tests/handoff/compare_names.py --sessions $(NAMES_WORK)/$(1) --corners $(NAMES_CORNERS) \
  --gds $(2) --label $(NAMES_GRADE_LABEL) --levels $(NAMES_LEVELS) --out $(NAMES_WORK)/$(1)/names.rpt

$(foreach corner,$(NAMES_CORNERS),$(eval $(call names_session,check,$(NAMES_GRADE),$(NAMES_SUFFIX),$(corner))))
$(eval $(call names_gds,check,$(NAMES_GRADE),$(NAMES_SUFFIX)))

# A session or GDS step that fails leaves no report, which the comparison
# then fails on, so make goes on to it.
.IGNORE: $(call names_reports,check) $(NAMES_WORK)/check/gds.rpt

check-handoff-names: $(NAMES_SCRIPTS) $(call names_reports,check) $(NAMES_WORK)/check/gds.rpt
	rm -f $(NAMES_WORK)/check/names.rpt
	$(call names_compare,check,$(NAMES_WORK)/check/gds.rpt); \
	status=$$?; grep -E '^(PASS|FAIL)' $(NAMES_WORK)/check/names.rpt; exit $$status

# The fault case reads the grade's views as the layout wrote them, with the
# base's names. A second case reads them through links, with each level's
# LEF replaced by a copy in which the first pin shape is 1 nm wider, and
# reuses the first case's GDS report, since its GDS is the same file.
$(foreach corner,$(NAMES_CORNERS),$(eval $(call names_session,fault,$(NAMES_FAULT),,$(corner))))
$(eval $(call names_gds,fault,$(NAMES_FAULT),))

NAMES_EDITED := $(NAMES_WORK)/fault-lef/views
$(foreach corner,$(NAMES_CORNERS),$(eval $(call names_session,fault-lef,$(NAMES_EDITED),,$(corner))))

.IGNORE: $(call names_reports,fault) $(NAMES_WORK)/fault/gds.rpt $(call names_reports,fault-lef)

$(call names_reports,fault-lef): | names-edited-views

names-edited-views:
	@test -d $(NAMES_FAULT) || { echo "FAIL check-handoff-names-fault: no folder $(NAMES_FAULT)"; exit 1; }
	rm -rf $(NAMES_EDITED)
	mkdir -p $(NAMES_EDITED)
	for file in $(NAMES_FAULT)/*; do ln -s $$file $(NAMES_EDITED)/; done
	for level in $(NAMES_LEVELS); do \
	    rm $(NAMES_EDITED)/$$level.lef; \
	    awk '!done && $$1 == "RECT" { $$4 = sprintf("%.3f", $$4 + 0.001); done = 1 } { print }' \
	      $(NAMES_FAULT)/$$level.lef > $(NAMES_EDITED)/$$level.lef || exit 1; \
	    changed=$$(diff $(NAMES_FAULT)/$$level.lef $(NAMES_EDITED)/$$level.lef | grep -c '^>'); \
	    test "$$changed" -eq 1 || { echo "FAIL check-handoff-names-fault: the edit changed $$changed lines of $$level.lef"; exit 1; }; \
	done

# Failures the cases must give: every level in each kind, and every level's
# Liberty library at each corner. The router reads one LEF library of each
# file name, so the second grade's file is refused as well. Where a level's
# LEF is the same file in both grades, its macro is equal and must be listed
# as shared, not failed, in the case as built.
names_expected = $(foreach level,$(NAMES_LEVELS),$(foreach kind,lef_library $(addprefix liberty_cell.,$(NAMES_CORNERS)) \
  verilog_module gds_structure $(1),$(kind):$(level)) $(foreach corner,$(NAMES_CORNERS),liberty_library:$(level)_$(call layout_lower,$(corner))))

# $(1) case, $(2) file of the expected failures
names_fault_judge = grep '^FAIL ' $(NAMES_WORK)/$(1)/names.rpt | grep -v '^FAIL names ' | sed -E 's/^FAIL (\S+) (\S+): .*/\1 \2/' \
  | sort > $(NAMES_WORK)/$(1)/found.fail; sort -o $(2) $(2); \
  echo "$(1): $$(wc -l < $(NAMES_WORK)/$(1)/found.fail) failing names, $$(wc -l < $(2)) expected"; \
  diff $(2) $(NAMES_WORK)/$(1)/found.fail | sed -n 's/^</missing:/p; s/^>/unexpected:/p'

check-handoff-names-fault: $(NAMES_SCRIPTS) $(call names_reports,fault) $(NAMES_WORK)/fault/gds.rpt $(call names_reports,fault-lef)
	rm -f $(foreach case,fault fault-lef,$(addprefix $(NAMES_WORK)/$(case)/,names.rpt expected.fail found.fail))
	@status=0; $(call names_compare,fault,$(NAMES_WORK)/fault/gds.rpt) || status=$$?; \
	grep -E '^(FAIL|SHARED lef_macro) ' $(NAMES_WORK)/fault/names.rpt; \
	printf '%s\n' $(call names_expected) | tr : ' ' > $(NAMES_WORK)/fault/expected.fail; \
	shared=; for level in $(NAMES_LEVELS); do \
	    if cmp -s $(NAMES_BASE)/$$level.lef $(NAMES_FAULT)/$$level.lef; then \
	        grep -q "^SHARED lef_macro $$level: " $(NAMES_WORK)/fault/names.rpt || shared="$$shared, $$level.lef is the same file in both but its macro is not listed as shared"; \
	    else echo "lef_macro $$level" >> $(NAMES_WORK)/fault/expected.fail; fi; \
	done; \
	$(call names_fault_judge,fault,$(NAMES_WORK)/fault/expected.fail); \
	if [ $$status -eq 1 ] && [ -z "$$shared" ] && cmp -s $(NAMES_WORK)/fault/expected.fail $(NAMES_WORK)/fault/found.fail; then \
	    echo "PASS check-handoff-names-fault: as built, the grade's views fail on exactly the expected names"; \
	else echo "FAIL check-handoff-names-fault: as built, exit $$status, the failing names are not the expected ones$$shared"; exit 1; fi
	@status=0; $(call names_compare,fault-lef,$(NAMES_WORK)/fault/gds.rpt) || status=$$?; \
	printf '%s\n' $(call names_expected,lef_macro) | tr : ' ' > $(NAMES_WORK)/fault-lef/expected.fail; \
	$(call names_fault_judge,fault-lef,$(NAMES_WORK)/fault-lef/expected.fail); \
	grep -E '^FAIL lef_macro ' $(NAMES_WORK)/fault-lef/names.rpt; \
	if [ $$status -eq 1 ] && cmp -s $(NAMES_WORK)/fault-lef/expected.fail $(NAMES_WORK)/fault-lef/found.fail; then \
	    echo "PASS check-handoff-names-fault: with one pin shape moved in each LEF, the macros fail as well"; \
	else echo "FAIL check-handoff-names-fault: with the edited LEFs, exit $$status, the failing names are not the expected ones"; exit 1; fi

.PHONY: check-handoff-names check-handoff-names-fault names-edited-views

# Hand-off views of each revision, built into build/handoff/REVISION, and of
# the speed grade into build/GRADE/handoff/base

HANDOFF_BUILD ?= $(LAYOUT_BUILD)/handoff
# The grade is built in the base outline alone, so its one revision is base.
HANDOFF_REVISIONS := $(if $(GRADE),base,base rev2)
HANDOFF_PARTITIONS := gsch_slice gsch_engine
HANDOFF_LEVELS := $(HANDOFF_PARTITIONS) gsch_top
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4

# The grade's views are written with the base's names into built/, and the
# hand-off renames every level with the grade's suffix, so that a chip
# library can hold both grades.
HANDOFF_MADE := $(if $(GRADE),$(HANDOFF_BUILD)/built,$(HANDOFF_BUILD))
HANDOFF_SUFFIX := $(GRADE_SUFFIX)
handoff_name = $(1)$(HANDOFF_SUFFIX)
handoff_comma := ,
handoff_space := $(subst ,, )

# Shipping layouts: the ECO 2 partitions, and the ECO 2 tops, which are the
# ECO 1 tops of the base and the second revision and the grade's own top
# streamed around them. The second revision reuses the base's partitions
# untouched, so both hand over the same partition views.
HANDOFF_PARTITION_STAGE ?= eco2
HANDOFF_TOP_base ?= $(LAYOUT_BUILD)/gsch_top-eco2/final
HANDOFF_TOP_rev2 ?= $(LAYOUT_BUILD)/gsch_top-rev2-eco2/final
handoff_layout = $(if $(filter gsch_top,$(2)),$(HANDOFF_TOP_$(1)),$(LAYOUT_BUILD)/$(2)/$(HANDOFF_PARTITION_STAGE))

HANDOFF_PARTITION_VIEWS = $(foreach partition,$(HANDOFF_PARTITIONS),$(LAYOUT_BUILD)/$(partition)/$(HANDOFF_PARTITION_STAGE)/$(partition).lef)
handoff_partition_libs = $(foreach partition,$(HANDOFF_PARTITIONS),$(LAYOUT_BUILD)/$(partition)/$(HANDOFF_PARTITION_STAGE)/$(partition).$(1).lib)
handoff_corners := $(foreach corner,$(LAYOUT_CORNERS),$(call layout_lower,$(corner)))

# Sessions of the hand-off read the routed partitions, whatever stage the
# top's layout takes its abstracts from.
handoff_environment = $(call layout_environment,$(1)) FLOW_PARTITION_STAGE=$(HANDOFF_PARTITION_STAGE) FLOW_THREADS=$(HANDOFF_THREADS)

# Reports name the grade with the revision (1ghz/base).
handoff_label = $(if $(GRADE),$(GRADE)/)$(1)

define handoff_copy
$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@.new
	mv $$@.new $$@
endef

# Liberty of the top, one corner a session; the slow session also writes the LEF
define handoff_top_corner
$(HANDOFF_MADE)/$(1)/gsch_top.$(call layout_lower,$(2)).lib $(if $(filter SS,$(2)),$(HANDOFF_MADE)/$(1)/gsch_top.lef) &: \
    $(call handoff_layout,$(1),gsch_top)/gsch_top.odb flow/abstract.tcl $(LAYOUT_LIBRARY) $(gsch_top_SDC) \
    $(HANDOFF_PARTITION_VIEWS) $(call handoff_partition_libs,$(call layout_lower,$(2)))
	$(call run_router,$(call handoff_environment,gsch_top) FLOW_STAGE=final FLOW_CORNER=$(2) \
	  ABSTRACT_DATABASE=$(call handoff_layout,$(1),gsch_top)/gsch_top.odb ABSTRACT_VIEWS=$(HANDOFF_MADE)/$(1) \
	  ABSTRACT_WORK=$(HANDOFF_BUILD)/logs/$(1),flow/abstract.tcl,$(HANDOFF_BUILD)/logs/$(1)/gsch_top.$(call layout_lower,$(2)).log,$(HANDOFF_THREADS))
endef

# Parasitics of a level at every corner, from one extraction
define handoff_parasitics
$(foreach corner,$(handoff_corners),$(HANDOFF_MADE)/$(1)/$(2).$(corner).spef) &: \
    $(call handoff_layout,$(1),$(2))/$(2).odb flow/parasitics.tcl $(LAYOUT_LIBRARY) $(if $(filter gsch_top,$(2)),$(HANDOFF_PARTITION_VIEWS))
	$(call run_router,$(call handoff_environment,$(2)) PARASITICS_DATABASE=$(call handoff_layout,$(1),$(2))/$(2).odb \
	  PARASITICS_FILES="$(foreach corner,$(handoff_corners),$(HANDOFF_MADE)/$(1)/$(2).$(corner).spef)",flow/parasitics.tcl,$(HANDOFF_BUILD)/logs/$(1)/$(2).spef.log,$(HANDOFF_THREADS))
endef

# Constraints of a level, mode and corner as the timer resolves them on the
# routed database and that corner's SPEF, so that the port budgets are
# numbers with their reference pins and nothing calls the sign-off
# command's helper
define handoff_constraints
$(HANDOFF_MADE)/$(1)/$(2).$(3).$(4).sdc: $(call handoff_layout,$(1),$(2))/$(2).odb flow/handoff_constraints.tcl \
    $(LAYOUT_LIBRARY) constraints/$(2)$(GRADE_SUFFIX).$(3).sdc $(HANDOFF_MADE)/$(1)/$(2).$(4).spef \
    $(if $(filter gsch_top,$(2)),$(HANDOFF_PARTITION_VIEWS) $(call handoff_partition_libs,$(4)))
	$(call run_router,$(call handoff_environment,$(2)) FLOW_SDC=$(abspath constraints/$(2)$(GRADE_SUFFIX).$(3).sdc) HANDOFF_CORNER=$(4) \
	  HANDOFF_DATABASE=$(call handoff_layout,$(1),$(2))/$(2).odb HANDOFF_SDC=$(HANDOFF_MADE)/$(1)/$(2).$(3).$(4).sdc HANDOFF_WORK=$(HANDOFF_BUILD)/logs/$(1) \
	  HANDOFF_PARASITICS=$(HANDOFF_MADE)/$(1)/$(2).$(4).spef,flow/handoff_constraints.tcl,$(HANDOFF_BUILD)/logs/$(1)/$(2).$(3).$(4).sdc.log,$(HANDOFF_THREADS))
endef

# Timing models and LEF of the released tops of both revisions, as they were
# before ECO 1, written from their final databases, which make still builds.
# ECO 1's own checks compare the hand-off with them, and the floor fault
# case reads the released base's model. They always read the base's own
# constraints and partitions, also from the grade.
HANDOFF_RELEASED := $(abspath build)/handoff/released
HANDOFF_RELEASED_TOP_base := $(abspath build)/gsch_top/final
HANDOFF_RELEASED_TOP_rev2 := $(abspath build)/gsch_top-rev2/final
handoff_released_environment = $(call handoff_environment,gsch_top) FLOW_BUILD=$(abspath build) \
  FLOW_SDC=$(abspath constraints/gsch_top.func.sdc) FLOW_RESULTS=$(abspath build)/gsch_top
HANDOFF_RELEASED_VIEWS := $(foreach partition,$(HANDOFF_PARTITIONS),$(abspath build)/$(partition)/final/$(partition).lef)

ifeq ($(GRADE),)
define handoff_released_corner
$(HANDOFF_RELEASED)/$(1)/gsch_top.$(call layout_lower,$(2)).lib $(if $(filter SS,$(2)),$(HANDOFF_RELEASED)/$(1)/gsch_top.lef) &: \
    $(HANDOFF_RELEASED_TOP_$(1))/gsch_top.odb flow/abstract.tcl $(LAYOUT_LIBRARY) constraints/gsch_top.func.sdc \
    $(HANDOFF_RELEASED_VIEWS) $(foreach partition,$(HANDOFF_PARTITIONS),$(abspath build)/$(partition)/final/$(partition).$(call layout_lower,$(2)).lib)
	$(call run_router,$(handoff_released_environment) FLOW_STAGE=final FLOW_CORNER=$(2) \
	  ABSTRACT_DATABASE=$(HANDOFF_RELEASED_TOP_$(1))/gsch_top.odb ABSTRACT_VIEWS=$(HANDOFF_RELEASED)/$(1) \
	  ABSTRACT_WORK=$(HANDOFF_RELEASED)/logs/$(1),flow/abstract.tcl,$(HANDOFF_RELEASED)/logs/$(1)/gsch_top.$(call layout_lower,$(2)).log,$(HANDOFF_THREADS))
endef
$(foreach revision,base rev2,$(foreach corner,$(LAYOUT_CORNERS),$(eval $(call handoff_released_corner,$(revision),$(corner)))))

handoff-released: $(foreach revision,base rev2,$(foreach corner,$(handoff_corners),$(HANDOFF_RELEASED)/$(revision)/gsch_top.$(corner).lib) \
  $(HANDOFF_RELEASED)/$(revision)/gsch_top.lef)
.PHONY: handoff-released
else
$(HANDOFF_RELEASED)/%:
	@echo "FAIL $@ is missing: make handoff-released builds the released tops' models first"; false
endif

# Pins of the top against the base revision: the base's ECO 1 top against
# the released base top, and the second revision and the grade against the
# base's hand-off. A report is kept only where the comparison passes; a
# failing one stays beside the logs.
HANDOFF_BASE_VIEWS := $(if $(GRADE),$(abspath build)/handoff/base,$(HANDOFF_BUILD)/base)
handoff_pins_reference_def = $(if $(and $(filter base,$(1)),$(if $(GRADE),,yes)),$(HANDOFF_RELEASED_TOP_base)/gsch_top.def,$(HANDOFF_BASE_VIEWS)/gsch_top.def)
handoff_pins_reference_lef = $(if $(and $(filter base,$(1)),$(if $(GRADE),,yes)),$(HANDOFF_RELEASED)/base/gsch_top.lef,$(HANDOFF_BASE_VIEWS)/gsch_top.lef)
handoff_pins_label = $(if $(and $(filter base,$(1)),$(if $(GRADE),,yes)),released,base)
define handoff_pins
$(HANDOFF_BUILD)/$(1)/$(call handoff_name,gsch_top).pins.rpt: tests/pins/compare_pins.py \
    $(call handoff_pins_reference_def,$(1)) $(call handoff_pins_reference_lef,$(1)) \
    $(HANDOFF_BUILD)/$(1)/$(call handoff_name,gsch_top).def $(HANDOFF_BUILD)/$(1)/$(call handoff_name,gsch_top).lef
	rm -f $$@
	mkdir -p $(HANDOFF_BUILD)/logs/$(1)
	$(PYTHON_EXE) tests/pins/compare_pins.py --top gsch_top --revision-top $(call handoff_name,gsch_top) --labels $(call handoff_pins_label,$(1)) $(or $(GRADE),$(1)) \
	  --base-def $(call handoff_pins_reference_def,$(1)) --base-lef $(call handoff_pins_reference_lef,$(1)) \
	  --def $(HANDOFF_BUILD)/$(1)/$(call handoff_name,gsch_top).def --lef $(HANDOFF_BUILD)/$(1)/$(call handoff_name,gsch_top).lef > $(HANDOFF_BUILD)/logs/$(1)/gsch_top.pins.rpt; \
	status=$$$$?; grep -E '^(FRAME|NOTE|FAIL|PASS)' $(HANDOFF_BUILD)/logs/$(1)/gsch_top.pins.rpt; \
	test $$$$status -eq 0 && cp $(HANDOFF_BUILD)/logs/$(1)/gsch_top.pins.rpt $$@
endef

# The grade's named copy of a view, and its router database read back from
# the named DEF and LEF
define handoff_rename
$(HANDOFF_BUILD)/$(1)/$(call handoff_name,$(2)).$(3): $(HANDOFF_MADE)/$(1)/$(2).$(3) flow/handoff_names.py
	mkdir -p $$(@D)
	$(PYTHON_EXE) flow/handoff_names.py --level $(2) --suffix $(HANDOFF_SUFFIX) \
	  --levels $(subst $(handoff_space),$(handoff_comma),$(HANDOFF_LEVELS)) $$< $$@.new
	mv $$@.new $$@
endef

handoff_named_lefs = $(if $(filter gsch_top,$(2)),$(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_BUILD)/$(1)/$(call handoff_name,$(partition)).lef))
define handoff_database
$(HANDOFF_BUILD)/$(1)/$(call handoff_name,$(2)).odb: $(HANDOFF_BUILD)/$(1)/$(call handoff_name,$(2)).def flow/handoff_database.tcl \
    $(call handoff_named_lefs,$(1),$(2))
	$(call run_router,FLOW_PLATFORM=$(LAYOUT_PLATFORM) RENAMED_LEVEL=$(call handoff_name,$(2)) RENAMED_DEF=$$< \
	  RENAMED_DATABASE=$$@.new RENAMED_LEFS="$(call handoff_named_lefs,$(1),$(2))",flow/handoff_database.tcl,$(HANDOFF_BUILD)/logs/$(1)/$(2).database.log,$(HANDOFF_THREADS))
	mv $$@.new $$@
endef

handoff_level_of = $(firstword $(subst ., ,$(notdir $(1))))
handoff_view_of = $(patsubst $(call handoff_level_of,$(1)).%,%,$(notdir $(1)))

# Views of a revision as the layout writes them
handoff_views = \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach kind,$(if $(GRADE),,odb) def v,$(HANDOFF_MADE)/$(1)/$(level).$(kind))) \
  $(HANDOFF_MADE)/$(1)/gsch_top.gds $(HANDOFF_MADE)/$(1)/gsch_top.lef \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(handoff_corners),$(HANDOFF_MADE)/$(1)/$(level).$(corner).lib)) \
  $(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_MADE)/$(1)/$(partition).lef) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(handoff_corners),$(HANDOFF_MADE)/$(1)/$(level).$(corner).spef)) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(handoff_corners),\
    $(HANDOFF_MADE)/$(1)/$(level).$(mode).$(corner).sdc)))

define handoff_revision
HANDOFF_PRODUCTS_$(1) := \
  $(if $(GRADE),$(foreach view,$(call handoff_views,$(1)),$(HANDOFF_BUILD)/$(1)/$(call handoff_name,$(call handoff_level_of,$(view))).$(call handoff_view_of,$(view))) \
    $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_BUILD)/$(1)/$(call handoff_name,$(level)).odb),$(call handoff_views,$(1))) \
  $(HANDOFF_BUILD)/$(1)/$(call handoff_name,gsch_top).pins.rpt

# Routed databases, netlists and the merged GDS as the layout left them
$(foreach level,$(HANDOFF_LEVELS),$(foreach kind,odb def v,\
  $(eval $(call handoff_copy,$(HANDOFF_MADE)/$(1)/$(level).$(kind),$(call handoff_layout,$(1),$(level))/$(level).$(kind)))))
$(eval $(call handoff_copy,$(HANDOFF_MADE)/$(1)/gsch_top.gds,$(call handoff_layout,$(1),gsch_top)/gsch_top.gds))

# Partitions' routed abstracts
$(foreach partition,$(HANDOFF_PARTITIONS),$(foreach view,lef $(addsuffix .lib,$(handoff_corners)),\
  $(eval $(call handoff_copy,$(HANDOFF_MADE)/$(1)/$(partition).$(view),$(LAYOUT_BUILD)/$(partition)/$(HANDOFF_PARTITION_STAGE)/$(partition).$(view)))))

# Constraints of every level, mode and corner. The second revision's
# partitions are the base's databases, so their constraints are the base's.
$(foreach level,$(if $(filter base,$(1)),$(HANDOFF_LEVELS),gsch_top),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(handoff_corners),\
  $(eval $(call handoff_constraints,$(1),$(level),$(mode),$(corner))))))
$(if $(filter base,$(1)),,$(foreach partition,$(HANDOFF_PARTITIONS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(handoff_corners),\
  $(eval $(call handoff_copy,$(HANDOFF_MADE)/$(1)/$(partition).$(mode).$(corner).sdc,$(HANDOFF_MADE)/base/$(partition).$(mode).$(corner).sdc))))))

$(foreach corner,$(LAYOUT_CORNERS),$(eval $(call handoff_top_corner,$(1),$(corner))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_parasitics,$(1),$(level))))
$(eval $(call handoff_pins,$(1)))

# The grade's named copies
$(if $(GRADE),$(foreach view,$(call handoff_views,$(1)),$(eval $(call handoff_rename,$(1),$(call handoff_level_of,$(view)),$(call handoff_view_of,$(view))))))
$(if $(GRADE),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_database,$(1),$(level)))))

handoff-$(1): $$(HANDOFF_PRODUCTS_$(1))
.PHONY: handoff-$(1)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))
check-pins: $(HANDOFF_BUILD)/$(lastword $(HANDOFF_REVISIONS))/$(call handoff_name,gsch_top).pins.rpt

# The grade's pins are held to the base's hand-off, which the base's own
# targets build. The grade never remakes it, since that could remake the
# base's layouts.
ifneq ($(GRADE),)
$(addprefix $(HANDOFF_BASE_VIEWS)/gsch_top.,def lef odb ff.lib):
	@echo "FAIL $@ is missing: make handoff-base builds the base's hand-off first"; false
endif

# Hand-off SDCs against the project's constraints, port by port. Every
# level, mode and revision is timed six times on its hand-off database and
# SPEF, at SS, TT and FF alone: under the hand-off SDC of that corner, and
# under the project's own constraints. The sessions read the hand-off
# folder as it stands and always run, so that the check never remakes a
# view or a layout. A session that fails leaves no figures, and the
# comparison then fails.
HANDOFF_CHECK ?= $(HANDOFF_BUILD)/check
HANDOFF_CHECK_SESSIONS := $(foreach kind,handoff project,$(addprefix $(kind).,$(handoff_corners)))
HANDOFF_CHECK_CASES := $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/$(revision)/$(level).$(mode))))
handoff_upper = $(shell echo $(1) | tr a-z A-Z)

# $(1) revision, $(2) level, $(3) mode, $(4) session, $(5) case folder and, where
# given, $(6) the SDC to read at SS in place of the hand-off's
define handoff_check_session
$(5)/$(4).txt: FORCE $(if $(filter handoff.ss,$(4)),$(6))
	rm -f $(5)/$(4).txt
	$(call run_router,CHECK_PLATFORM=$(LAYOUT_PLATFORM) CHECK_LEVEL=$(2) CHECK_VIEWS=$(HANDOFF_BUILD)/$(1) \
	  CHECK_SUFFIX=$(HANDOFF_SUFFIX) CHECK_SDC=$(if $(filter handoff.%,$(4)),$(or $(if $(filter handoff.ss,$(4)),$(6)),$(HANDOFF_BUILD)/$(1)/$(call handoff_name,$(2)).$(3)$(suffix $(4)).sdc),$(abspath constraints/$(2)$(GRADE_SUFFIX).$(3).sdc)) \
	  CHECK_KIND=$(basename $(4)) CHECK_CORNER=$(call handoff_upper,$(subst .,,$(suffix $(4)))) CHECK_OUTPUT=$(5)/$(4).txt \
	  CHECK_THREADS=$(HANDOFF_THREADS),tests/handoff/port_slack.tcl,$(5)/$(4).log,$(HANDOFF_THREADS))
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach session,$(HANDOFF_CHECK_SESSIONS),\
    $(eval $(call handoff_check_session,$(revision),$(level),$(mode),$(session),$(HANDOFF_CHECK)/$(revision)/$(level).$(mode)))))))

check-handoff-sdc:
	-$(MAKE) --no-print-directory -k $(foreach case,$(HANDOFF_CHECK_CASES),$(addprefix $(case)/,$(addsuffix .txt,$(HANDOFF_CHECK_SESSIONS))))
	tclsh tests/handoff/compare_sdc.tcl $(HANDOFF_CHECK)/sdc.rpt $(HANDOFF_CHECK_CASES)

# The same comparison on a copy of the base top's functional SDC at SS in
# which arr_valid's late input delay is 20 ps more (tests/cases/handoff).
# It must fail on that port's setup at SS alone. The line of all paths may
# fail too, only where arr_valid then has the worst slack, so that both
# lines give the same hand-off slack.
HANDOFF_FAULT := $(HANDOFF_CHECK)/fault/base/gsch_top.func
HANDOFF_FAULT_SDC := $(HANDOFF_CHECK)/fault/gsch_top.func.ss.sdc

$(HANDOFF_FAULT_SDC): FORCE
	mkdir -p $(@D)
	sed -f tests/cases/handoff/arr_valid_late.sed $(HANDOFF_BUILD)/base/$(call handoff_name,gsch_top).func.ss.sdc > $@
	@changed=$$(diff $(HANDOFF_BUILD)/base/$(call handoff_name,gsch_top).func.ss.sdc $@ | grep -c '^>'); \
	test "$$changed" -eq 1 || { echo "FAIL check-handoff-sdc-fault: the rule changed $$changed lines"; rm -f $@; false; }

$(foreach session,$(HANDOFF_CHECK_SESSIONS),\
  $(eval $(call handoff_check_session,base,gsch_top,func,$(session),$(HANDOFF_FAULT),$(HANDOFF_FAULT_SDC))))

check-handoff-sdc-fault:
	-$(MAKE) --no-print-directory -k $(addprefix $(HANDOFF_FAULT)/,$(addsuffix .txt,$(HANDOFF_CHECK_SESSIONS)))
	@mkdir -p $(HANDOFF_CHECK); status=0; tclsh tests/handoff/compare_sdc.tcl $(HANDOFF_CHECK)/fault.rpt $(HANDOFF_FAULT) > $(HANDOFF_CHECK)/fault.out || status=$$?; \
	cat $(HANDOFF_CHECK)/fault.out; \
	port=$$(grep -E '^FAIL base/gsch_top.func ss setup arr_valid: .* difference -(19\.99|20\.00)' $(HANDOFF_CHECK)/fault.out); \
	all_paths=$$(grep -E '^FAIL base/gsch_top.func ss setup \(all paths\): ' $(HANDOFF_CHECK)/fault.out); \
	handoff_slack() { echo "$$1" | sed -E 's/.* hand-off ([-0-9.]+) ps.*/\1/'; }; \
	if [ $$status -eq 1 ] && [ -n "$$port" ] && [ "$$(grep -E '^FAIL ' $(HANDOFF_CHECK)/fault.out | grep -vc '(all paths)')" -eq 2 ] \
	    && { [ -z "$$all_paths" ] || [ "$$(handoff_slack "$$all_paths")" = "$$(handoff_slack "$$port")" ]; }; then \
	    if [ -n "$$all_paths" ]; then also=", and on all paths with the same slack"; else also=""; fi; \
	    echo "PASS check-handoff-sdc-fault: the comparison failed on arr_valid's setup at SS alone$$also"; \
	else echo "FAIL check-handoff-sdc-fault: exit $$status, arr_valid's later input delay alone was not caught"; exit 1; fi

# The layouts as they stand, without remaking them. Make then takes every
# layout file that the hand-off reads as older than its products, so only
# missing products are made: remove build/handoff after a new layout.
HANDOFF_LAYOUT_FILES = $(sort \
  $(foreach revision,$(HANDOFF_REVISIONS),$(foreach kind,odb def v gds,$(HANDOFF_TOP_$(revision))/gsch_top.$(kind))) \
  $(foreach partition,$(HANDOFF_PARTITIONS),$(foreach view,odb def v lef $(addsuffix .lib,$(handoff_corners)),\
    $(LAYOUT_BUILD)/$(partition)/$(HANDOFF_PARTITION_STAGE)/$(partition).$(view))))
handoff-as-built: $(foreach revision,$(HANDOFF_REVISIONS),handoff-as-built-$(revision))
$(foreach revision,$(HANDOFF_REVISIONS),handoff-as-built-$(revision)): handoff-as-built-%:
	$(MAKE) --no-print-directory handoff-$* $(addprefix -o ,$(HANDOFF_LAYOUT_FILES))

.PHONY: handoff check-pins check-handoff-sdc check-handoff-sdc-fault handoff-as-built $(foreach revision,$(HANDOFF_REVISIONS),handoff-as-built-$(revision))

# Timing model of the top against its routed database, port by port, with
# both checks at SS, TT and FF. Each corner is timed four times, a router
# session each: the routed top with and without the SDC's -to exceptions,
# and the model alone in a wrapper with and without the SDC's derates. Run
# after the hand-off views are built.
# The grade is another layout, so its differences are listed apart.
HANDOFF_MODEL_DIFFERENCES := tests/handoff/model_differences$(GRADE_SUFFIX).txt
HANDOFF_MODEL_SCRIPTS := tests/handoff/port_timing.tcl tests/handoff/compare_model.tcl $(HANDOFF_MODEL_DIFFERENCES)

# $(1) corner, $(2) folder of the figures, $(3) kind of figures, $(4) settings
handoff_model_session = $(call run_router,$(call handoff_environment,gsch_top) FLOW_CORNER=$(1) PORT_WORK=$(2) \
  PORT_FIGURES=$(2)/$(3).$(call layout_lower,$(1)).txt $(4),tests/handoff/port_timing.tcl,$(2)/$(3).$(call layout_lower,$(1)).log,$(HANDOFF_THREADS))

# $(1) revision, $(2) corner, $(3) folder of the figures, $(4) model Liberty
define handoff_model_sessions
$(call handoff_model_session,$(2),$(3),block,PORT_SIDE=block PORT_DATABASE=$(call handoff_layout,$(1),gsch_top)/gsch_top.odb PORT_EXCEPTIONS=keep)
$(call handoff_model_session,$(2),$(3),block_drop,PORT_SIDE=block PORT_DATABASE=$(call handoff_layout,$(1),gsch_top)/gsch_top.odb PORT_EXCEPTIONS=drop)
$(call handoff_model_session,$(2),$(3),model,PORT_SIDE=model PORT_CELL=$(call handoff_name,gsch_top) PORT_LIBERTY=$(4) PORT_DERATES=on)
$(call handoff_model_session,$(2),$(3),model_plain,PORT_SIDE=model PORT_CELL=$(call handoff_name,gsch_top) PORT_LIBERTY=$(4) PORT_DERATES=off)
endef

# The report stays in the revision's folder whether it passes or not.
define handoff_model_check
check-handoff-model-$(1): $(HANDOFF_MODEL_SCRIPTS)
	rm -rf $(HANDOFF_BUILD)/logs/$(1)/model $(HANDOFF_BUILD)/$(1)/$(call handoff_name,gsch_top).model.rpt
$(call handoff_model_sessions,$(1),SS,$(HANDOFF_BUILD)/logs/$(1)/model,$(HANDOFF_BUILD)/$(1)/$(call handoff_name,gsch_top).ss.lib)
$(call handoff_model_sessions,$(1),TT,$(HANDOFF_BUILD)/logs/$(1)/model,$(HANDOFF_BUILD)/$(1)/$(call handoff_name,gsch_top).tt.lib)
$(call handoff_model_sessions,$(1),FF,$(HANDOFF_BUILD)/logs/$(1)/model,$(HANDOFF_BUILD)/$(1)/$(call handoff_name,gsch_top).ff.lib)
	tclsh tests/handoff/compare_model.tcl $(call handoff_label,$(1)) $(HANDOFF_BUILD)/logs/$(1)/model "SS TT FF" \
	  $(HANDOFF_MODEL_DIFFERENCES) $(HANDOFF_BUILD)/$(1)/$(call handoff_name,gsch_top).model.rpt; \
	status=$$$$?; grep -E '^(PASS|FAIL)' $(HANDOFF_BUILD)/$(1)/$(call handoff_name,gsch_top).model.rpt; exit $$$$status
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_model_check,$(revision))))
check-handoff-model: $(foreach revision,$(HANDOFF_REVISIONS),check-handoff-model-$(revision))

# The same comparison at SS on a copy of the base's Liberty whose gnt_ready
# setup arc asks 30 ps more. Against the same comparison on the Liberty as
# built, it must fail on that port alone, so that a failure that the
# comparison already shows neither hides nor stands in for the fault.
HANDOFF_MODEL_FAULT := $(HANDOFF_BUILD)/logs/base/model-fault
define handoff_model_fault
check-handoff-model-fault: $(HANDOFF_MODEL_SCRIPTS) tests/cases/handoff/gnt_ready_setup.awk
	rm -rf $(HANDOFF_MODEL_FAULT)
	mkdir -p $(HANDOFF_MODEL_FAULT)/built
	awk -f tests/cases/handoff/gnt_ready_setup.awk $(HANDOFF_BUILD)/base/$(call handoff_name,gsch_top).ss.lib > $(HANDOFF_MODEL_FAULT)/gsch_top.ss.lib
	! cmp -s $(HANDOFF_BUILD)/base/$(call handoff_name,gsch_top).ss.lib $(HANDOFF_MODEL_FAULT)/gsch_top.ss.lib
$(call handoff_model_sessions,base,SS,$(HANDOFF_MODEL_FAULT),$(HANDOFF_MODEL_FAULT)/gsch_top.ss.lib)
$(call handoff_model_session,SS,$(HANDOFF_MODEL_FAULT)/built,model,PORT_SIDE=model PORT_CELL=$(call handoff_name,gsch_top) PORT_LIBERTY=$(HANDOFF_BUILD)/base/$(call handoff_name,gsch_top).ss.lib PORT_DERATES=on)
$(call handoff_model_session,SS,$(HANDOFF_MODEL_FAULT)/built,model_plain,PORT_SIDE=model PORT_CELL=$(call handoff_name,gsch_top) PORT_LIBERTY=$(HANDOFF_BUILD)/base/$(call handoff_name,gsch_top).ss.lib PORT_DERATES=off)
	cp $(HANDOFF_MODEL_FAULT)/block.ss.txt $(HANDOFF_MODEL_FAULT)/block_drop.ss.txt $(HANDOFF_MODEL_FAULT)/built/
	tclsh tests/handoff/compare_model.tcl base-built $(HANDOFF_MODEL_FAULT)/built SS \
	  $(HANDOFF_MODEL_DIFFERENCES) $(HANDOFF_MODEL_FAULT)/built/gsch_top.model.rpt || true
	status=0; tclsh tests/handoff/compare_model.tcl base-fault $(HANDOFF_MODEL_FAULT) SS \
	  $(HANDOFF_MODEL_DIFFERENCES) $(HANDOFF_MODEL_FAULT)/gsch_top.model.rpt || status=$$$$?; \
	grep '^FAIL ' $(HANDOFF_MODEL_FAULT)/built/gsch_top.model.rpt | sort > $(HANDOFF_MODEL_FAULT)/built.fail; \
	grep '^FAIL ' $(HANDOFF_MODEL_FAULT)/gsch_top.model.rpt | sort > $(HANDOFF_MODEL_FAULT)/fault.fail; \
	comm -13 $(HANDOFF_MODEL_FAULT)/built.fail $(HANDOFF_MODEL_FAULT)/fault.fail > $(HANDOFF_MODEL_FAULT)/added.fail; \
	comm -23 $(HANDOFF_MODEL_FAULT)/built.fail $(HANDOFF_MODEL_FAULT)/fault.fail > $(HANDOFF_MODEL_FAULT)/gone.fail; \
	echo "$$$$(wc -l < $(HANDOFF_MODEL_FAULT)/built.fail) FAIL lines on the Liberty as built, these on the fault's copy alone:"; \
	cat $(HANDOFF_MODEL_FAULT)/added.fail; \
	if [ $$$$status -eq 1 ] && [ "$$$$(wc -l < $(HANDOFF_MODEL_FAULT)/added.fail)" -eq 1 ] && [ ! -s $(HANDOFF_MODEL_FAULT)/gone.fail ] \
	    && grep -q '^FAIL port gnt_ready setup: ' $(HANDOFF_MODEL_FAULT)/added.fail; then \
	    echo "PASS check-handoff-model-fault: the comparison failed on gnt_ready alone"; \
	else echo "FAIL check-handoff-model-fault: exit $$$$status, gnt_ready alone was not caught"; exit 1; fi
endef
$(eval $(call handoff_model_fault))

# The AXI4-Lite link of the model in its chip context against the routed
# top, at SS, TT and FF: a wrapper around the model with the context file
# and the interface's budgets against the forwarded clock, and the routed
# top under its own constraints, a router session each
HANDOFF_CONTEXT := constraints/gsch_top.model_context.tcl
HANDOFF_CONTEXT_DIFFERENCES := tests/handoff/context_differences$(GRADE_SUFFIX).txt
HANDOFF_CONTEXT_SCRIPTS := tests/handoff/port_timing.tcl tests/handoff/compare_context.tcl $(HANDOFF_CONTEXT_DIFFERENCES) $(HANDOFF_CONTEXT)

# The model must also meet the slacks in its list of floors, whatever the
# differences are. Its AXI4-Lite inputs' hold is judged with the
# interface's minimum input delay of 0, so the check stops first if the
# level's constraints give those inputs another.
HANDOFF_CONTEXT_FLOORS := tests/handoff/context_floors$(GRADE_SUFFIX).txt
handoff-context-minimum:
	@grep -qxF 'set_input_delay -clock s_axil_aclk -min 0 $$axi_inputs' $(gsch_top_SDC) || \
	  { echo "FAIL $(notdir $(gsch_top_SDC)) gives the AXI4-Lite inputs no minimum input delay of 0, which their floors assume"; exit 1; }
.PHONY: handoff-context-minimum

# $(1) revision, $(2) corner, $(3) folder of the figures, $(4) context file
define handoff_context_sessions
$(call handoff_model_session,$(2),$(3),block_context,PORT_MODE=context PORT_SIDE=block PORT_DATABASE=$(call handoff_layout,$(1),gsch_top)/gsch_top.odb)
$(call handoff_model_session,$(2),$(3),model_context,PORT_MODE=context PORT_SIDE=model PORT_CELL=$(call handoff_name,gsch_top) PORT_LIBERTY=$(HANDOFF_BUILD)/$(1)/$(call handoff_name,gsch_top).$(call layout_lower,$(2)).lib PORT_CONTEXT=$(abspath $(4)))
endef

define handoff_context_check
check-handoff-model-context-$(1): $(HANDOFF_CONTEXT_SCRIPTS) $(HANDOFF_CONTEXT_FLOORS) handoff-context-minimum
	rm -rf $(HANDOFF_BUILD)/logs/$(1)/context $(HANDOFF_BUILD)/$(1)/$(call handoff_name,gsch_top).context.rpt
$(call handoff_context_sessions,$(1),SS,$(HANDOFF_BUILD)/logs/$(1)/context,$(HANDOFF_CONTEXT))
$(call handoff_context_sessions,$(1),TT,$(HANDOFF_BUILD)/logs/$(1)/context,$(HANDOFF_CONTEXT))
$(call handoff_context_sessions,$(1),FF,$(HANDOFF_BUILD)/logs/$(1)/context,$(HANDOFF_CONTEXT))
	tclsh tests/handoff/compare_context.tcl $(call handoff_label,$(1)) $(HANDOFF_BUILD)/logs/$(1)/context "SS TT FF" \
	  $(HANDOFF_CONTEXT_DIFFERENCES) $(HANDOFF_BUILD)/$(1)/$(call handoff_name,gsch_top).context.rpt $(HANDOFF_CONTEXT_FLOORS); \
	status=$$$$?; grep -E '^(PASS|FAIL)' $(HANDOFF_BUILD)/$(1)/$(call handoff_name,gsch_top).context.rpt; exit $$$$status
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_context_check,$(revision))))
check-handoff-model-context: $(foreach revision,$(HANDOFF_REVISIONS),check-handoff-model-context-$(revision))

# The same comparison on the base with a copy of the context file without
# its multicycle paths (tests/cases/handoff). Against the comparison with the
# file as it is, every failure that it adds must name an AXI4-Lite port, and
# every AXI4-Lite port with a setup path must have its setup relation fail
# at every corner. The listed setup differences then match no port, since
# every setup slack moves by a clk period, so their own failures count with
# the ports'.
HANDOFF_CONTEXT_FAULT := $(HANDOFF_BUILD)/logs/base/context-fault
HANDOFF_CONTEXT_FAULT_FILE := $(HANDOFF_CONTEXT_FAULT)/gsch_top.model_context.tcl
handoff_context_fault_session = $(call handoff_model_session,$(1),$(HANDOFF_CONTEXT_FAULT),model_context,PORT_MODE=context \
  PORT_SIDE=model PORT_CELL=$(call handoff_name,gsch_top) PORT_LIBERTY=$(HANDOFF_BUILD)/base/$(call handoff_name,gsch_top).$(call layout_lower,$(1)).lib PORT_CONTEXT=$(HANDOFF_CONTEXT_FAULT_FILE))

define handoff_context_fault
check-handoff-model-context-fault: $(HANDOFF_CONTEXT_SCRIPTS) tests/cases/handoff/context_no_multicycle.sed
	rm -rf $(HANDOFF_CONTEXT_FAULT)
	mkdir -p $(HANDOFF_CONTEXT_FAULT)/as_is
	sed -f tests/cases/handoff/context_no_multicycle.sed $(HANDOFF_CONTEXT) > $(HANDOFF_CONTEXT_FAULT_FILE)
	@removed=$$$$(diff $(HANDOFF_CONTEXT) $(HANDOFF_CONTEXT_FAULT_FILE) | grep -c '^<'); added=$$$$(diff $(HANDOFF_CONTEXT) $(HANDOFF_CONTEXT_FAULT_FILE) | grep -c '^>'); \
	test "$$$$removed" -eq 4 -a "$$$$added" -eq 0 || { echo "FAIL check-handoff-model-context-fault: the rule removed $$$$removed lines and added $$$$added"; exit 1; }
$(call handoff_context_sessions,base,SS,$(HANDOFF_CONTEXT_FAULT)/as_is,$(HANDOFF_CONTEXT))
$(call handoff_context_sessions,base,TT,$(HANDOFF_CONTEXT_FAULT)/as_is,$(HANDOFF_CONTEXT))
$(call handoff_context_sessions,base,FF,$(HANDOFF_CONTEXT_FAULT)/as_is,$(HANDOFF_CONTEXT))
$(call handoff_context_fault_session,SS)
$(call handoff_context_fault_session,TT)
$(call handoff_context_fault_session,FF)
	cp $(HANDOFF_CONTEXT_FAULT)/as_is/block_context.*.txt $(HANDOFF_CONTEXT_FAULT)/
	tclsh tests/handoff/compare_context.tcl base-as-is $(HANDOFF_CONTEXT_FAULT)/as_is "SS TT FF" \
	  $(HANDOFF_CONTEXT_DIFFERENCES) $(HANDOFF_CONTEXT_FAULT)/as_is/gsch_top.context.rpt || true
	status=0; tclsh tests/handoff/compare_context.tcl base-fault $(HANDOFF_CONTEXT_FAULT) "SS TT FF" \
	  $(HANDOFF_CONTEXT_DIFFERENCES) $(HANDOFF_CONTEXT_FAULT)/gsch_top.context.rpt || status=$$$$?; \
	grep '^FAIL ' $(HANDOFF_CONTEXT_FAULT)/as_is/gsch_top.context.rpt | sort > $(HANDOFF_CONTEXT_FAULT)/as_is.fail; \
	grep '^FAIL ' $(HANDOFF_CONTEXT_FAULT)/gsch_top.context.rpt | sort > $(HANDOFF_CONTEXT_FAULT)/fault.fail; \
	comm -13 $(HANDOFF_CONTEXT_FAULT)/as_is.fail $(HANDOFF_CONTEXT_FAULT)/fault.fail > $(HANDOFF_CONTEXT_FAULT)/added.fail; \
	relations=$$$$(grep -cE '^FAIL port s_axil_\S+ setup (SS|TT|FF): relation ' $(HANDOFF_CONTEXT_FAULT)/added.fail); \
	expected=$$$$(cat $(HANDOFF_CONTEXT_FAULT)/block_context.*.txt | grep -cE '^SLACK s_axil_\S+ setup -?[0-9.]+ -?[0-9]+ '); \
	others=$$$$(grep -vE '^FAIL port s_axil_\S+ (setup|hold) (SS|TT|FF): ' $(HANDOFF_CONTEXT_FAULT)/added.fail \
	  | grep -cvE '^FAIL listed difference s_axil_\S+ setup (SS|TT|FF) '); \
	echo "$$$$(wc -l < $(HANDOFF_CONTEXT_FAULT)/as_is.fail) FAIL lines with the context file as it is; without its multicycle paths $$$$(wc -l < $(HANDOFF_CONTEXT_FAULT)/added.fail) more, for example:"; \
	grep ' relation ' $(HANDOFF_CONTEXT_FAULT)/added.fail | grep -E 's_axil_(awvalid|rvalid) ' ; \
	echo "setup relations that fail: $$$$relations of $$$$expected AXI4-Lite setup paths, other lines: $$$$others"; \
	if [ $$$$status -eq 1 ] && [ $$$$expected -gt 0 ] && [ $$$$relations -eq $$$$expected ] && [ $$$$others -eq 0 ]; then \
	    echo "PASS check-handoff-model-context-fault: without the multicycle paths the comparison fails on the setup relation of every AXI4-Lite port with a path"; \
	else echo "FAIL check-handoff-model-context-fault: exit $$$$status, the missing multicycle paths were not caught at the AXI4-Lite ports alone"; exit 1; fi
endef
$(eval $(call handoff_context_fault))

# The floors on the released base top and its model, which miss the
# AXI4-Lite inputs' hold at FF: the context sessions at each corner that the
# floors name, on the released routed top and model, judged with the base's
# differences. The comparison must fail on the floor of exactly the inputs
# whose model hold slack is negative at such a corner, and on nothing else.
HANDOFF_FLOOR_FAULT := $(HANDOFF_BUILD)/logs/base/floor-fault
HANDOFF_FLOOR_CORNERS := $(if $(GRADE),FF,SS TT FF)
handoff_floor_base = FLOW_SDC=$(abspath constraints/gsch_top.func.sdc) FLOW_BUILD=$(abspath build) FLOW_RESULTS=$(abspath build)/gsch_top

define handoff_floor_sessions
$(call handoff_model_session,$(1),$(HANDOFF_FLOOR_FAULT),block_context,PORT_MODE=context PORT_SIDE=block \
  PORT_DATABASE=$(HANDOFF_RELEASED_TOP_base)/gsch_top.odb $(handoff_floor_base))
$(call handoff_model_session,$(1),$(HANDOFF_FLOOR_FAULT),model_context,PORT_MODE=context PORT_SIDE=model \
  PORT_LIBERTY=$(HANDOFF_RELEASED)/base/gsch_top.$(call layout_lower,$(1)).lib PORT_CONTEXT=$(abspath $(HANDOFF_CONTEXT)) $(handoff_floor_base))
endef

define handoff_floor_fault
check-handoff-model-context-floor-fault: tests/handoff/port_timing.tcl tests/handoff/compare_context.tcl $(HANDOFF_CONTEXT) \
    $(HANDOFF_CONTEXT_FLOORS) tests/handoff/context_differences.txt $(HANDOFF_RELEASED_TOP_base)/gsch_top.odb \
    $(foreach corner,$(HANDOFF_FLOOR_CORNERS),$(HANDOFF_RELEASED)/base/gsch_top.$(call layout_lower,$(corner)).lib)
	rm -rf $(HANDOFF_FLOOR_FAULT)
$(call handoff_floor_sessions,FF)
$(if $(GRADE),,$(call handoff_floor_sessions,TT))
$(if $(GRADE),,$(call handoff_floor_sessions,SS))
	status=0; tclsh tests/handoff/compare_context.tcl base-floors $(HANDOFF_FLOOR_FAULT) "$(HANDOFF_FLOOR_CORNERS)" tests/handoff/context_differences.txt \
	  $(HANDOFF_FLOOR_FAULT)/gsch_top.context.rpt $(HANDOFF_CONTEXT_FLOORS) || status=$$$$?; \
	awk 'FNR == 1 { corner = toupper(FILENAME); sub(/.*MODEL_CONTEXT\./, "", corner); sub(/\.TXT$$$$/, "", corner) } \
	  /^PORT / { direction[$$$$2] = $$$$3 } \
	  /^SLACK / && $$$$3 == "hold" && direction[$$$$2] == "input" && $$$$4 != "none" && $$$$4 < 0 { print $$$$2, corner }' \
	  $(foreach corner,$(HANDOFF_FLOOR_CORNERS),$(HANDOFF_FLOOR_FAULT)/model_context.$(call layout_lower,$(corner)).txt) | sort > $(HANDOFF_FLOOR_FAULT)/negative.ports; \
	grep -E '^FAIL port \S+ hold (SS|TT|FF): model slack -?[0-9.]+ ps below its floor of 0 ps$$$$' $(HANDOFF_FLOOR_FAULT)/gsch_top.context.rpt \
	  | awk '{ sub(/:$$$$/, "", $$$$5); print $$$$3, $$$$5 }' | sort > $(HANDOFF_FLOOR_FAULT)/floor.ports; \
	others=$$$$(grep '^FAIL ' $(HANDOFF_FLOOR_FAULT)/gsch_top.context.rpt | grep -cvE '^FAIL port \S+ hold (SS|TT|FF): model slack -?[0-9.]+ ps below its floor of 0 ps$$$$'); \
	grep -E '^FAIL port s_axil_(wdata\[6\]|awvalid) ' $(HANDOFF_FLOOR_FAULT)/gsch_top.context.rpt; \
	echo "inputs and corners with a negative model hold: $$$$(wc -l < $(HANDOFF_FLOOR_FAULT)/negative.ports), failed on their floor: $$$$(wc -l < $(HANDOFF_FLOOR_FAULT)/floor.ports), other lines: $$$$others"; \
	if [ $$$$status -eq 1 ] && [ -s $(HANDOFF_FLOOR_FAULT)/negative.ports ] && [ $$$$others -eq 0 ] \
	    && cmp -s $(HANDOFF_FLOOR_FAULT)/negative.ports $(HANDOFF_FLOOR_FAULT)/floor.ports; then \
	    echo "PASS check-handoff-model-context-floor-fault: the floors failed on every input whose hold the released base model misses, and on nothing else"; \
	else echo "FAIL check-handoff-model-context-floor-fault: exit $$$$status, the released model's missed hold was not caught at those inputs alone"; exit 1; fi
endef
$(eval $(call handoff_floor_fault))
.PHONY: check-handoff-model-context-floor-fault

.PHONY: check-handoff-model check-handoff-model-fault $(foreach revision,$(HANDOFF_REVISIONS),check-handoff-model-$(revision)) \
    check-handoff-model-context check-handoff-model-context-fault \
    $(foreach revision,$(HANDOFF_REVISIONS),check-handoff-model-context-$(revision))

# Floorplan and placement of the partitions and the top

include tools/layout_rules.mk

LAYOUT_LEVELS := gsch_slice gsch_engine gsch_top
LAYOUT_BUILD ?= $(abspath build)
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
LAYOUT_LIBRARY := $(wildcard flow/lib/*.tcl)

gsch_slice_NETLIST ?= $(LAYOUT_BUILD)/gsch_slice/synth/gsch_slice.v
gsch_engine_NETLIST ?= $(LAYOUT_BUILD)/gsch_engine/synth/gsch_engine.v
gsch_top_NETLIST ?= $(LAYOUT_BUILD)/gsch_top/synth/gsch_top.v
gsch_slice_SDC ?= $(abspath constraints/gsch_slice.func.sdc)
gsch_engine_SDC ?= $(abspath constraints/gsch_engine.func.sdc)
gsch_top_SDC ?= $(abspath constraints/gsch_top.func.sdc)

# The engine faces its pins to the slice's, and the top reads both
# partitions as placed abstracts.
gsch_engine_FLOORPLAN_INPUTS := $(LAYOUT_BUILD)/gsch_slice/floorplan/gsch_slice.def
gsch_top_FLOORPLAN_INPUTS := $(foreach partition,gsch_slice gsch_engine,\
  $(LAYOUT_BUILD)/$(partition)/place/$(partition).lef $(LAYOUT_BUILD)/$(partition)/place/$(partition).ss.lib)

# The constraints leave scan enable free in layout, so that shift paths are
# timed and repaired too.
layout_environment = FLOW_LEVEL=$(1) FLOW_RESULTS=$(LAYOUT_BUILD)/$(1) FLOW_BUILD=$(LAYOUT_BUILD) \
  FLOW_NETLIST=$($(1)_NETLIST) FLOW_SDC=$($(1)_SDC) FLOW_PLATFORM=$(LAYOUT_PLATFORM) \
  FLOW_SCRIPTS=$(abspath flow) SCAN_ENABLE_FREE=1

define layout_level
floorplan-$(1): $(LAYOUT_BUILD)/$(1)/floorplan/$(1).odb $(LAYOUT_BUILD)/$(1)/floorplan/$(1).png
place-$(1): $(LAYOUT_BUILD)/$(1)/place/$(1).odb $(LAYOUT_BUILD)/$(1)/place/$(1).png
check-floorplan-$(1): $(LAYOUT_BUILD)/$(1)/floorplan/$(1).odb $(LAYOUT_BUILD)/$(1)/place/$(1).odb
	$(call run_router,$(call layout_environment,$(1)) FLOW_STAGE=floorplan,flow/check_floorplan.tcl,$(LAYOUT_BUILD)/$(1)/check_floorplan.log)
	$(call run_router,$(call layout_environment,$(1)) FLOW_STAGE=place,flow/check_floorplan.tcl,$(LAYOUT_BUILD)/$(1)/check_place.log)
	grep -hE '^(CHECK|FAIL|PASS)' $(LAYOUT_BUILD)/$(1)/check_floorplan.log $(LAYOUT_BUILD)/$(1)/check_place.log

$(LAYOUT_BUILD)/$(1)/floorplan/$(1).odb: flow/$(1)/floorplan.tcl $(LAYOUT_LIBRARY) $($(1)_NETLIST) $($(1)_SDC) $($(1)_FLOORPLAN_INPUTS)
	$(call run_router,$(call layout_environment,$(1)),flow/$(1)/floorplan.tcl,$(LAYOUT_BUILD)/$(1)/floorplan.log)

$(LAYOUT_BUILD)/$(1)/place/$(1).odb: flow/$(1)/place.tcl $(LAYOUT_LIBRARY) $(LAYOUT_BUILD)/$(1)/floorplan/$(1).odb
	$(call run_router,$(call layout_environment,$(1)),flow/$(1)/place.tcl,$(LAYOUT_BUILD)/$(1)/place.log)

$(LAYOUT_BUILD)/$(1)/%/$(1).png: $(LAYOUT_BUILD)/$(1)/%/$(1).odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(call layout_environment,$(1)) FLOW_STAGE=$$* \
	  $(OPENROAD) -no_init -exit flow/image.tcl > $(LAYOUT_BUILD)/$(1)/$$*.image.log 2>&1
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# Placed abstracts of the partitions: the LEF, and a timing model of each
# corner written in a session of its own. Synthesis of the top reads the slow
# model under the name layout/NAME.slow.lib.
LAYOUT_CORNERS := SS TT FF
layout_lower = $(shell echo $(1) | tr A-Z a-z)

define layout_corner
$(LAYOUT_BUILD)/$(1)/place/$(1).$(call layout_lower,$(2)).lib: $(LAYOUT_BUILD)/$(1)/place/$(1).odb flow/abstract.tcl $(LAYOUT_LIBRARY)
	$(call run_router,$(call layout_environment,$(1)) FLOW_CORNER=$(2) WRITING_TIMING_VIEW=1,flow/abstract.tcl,$(LAYOUT_BUILD)/$(1)/abstract.$(call layout_lower,$(2)).log)
endef

define layout_abstract
abstract-$(1): $(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_BUILD)/$(1)/place/$(1).$(call layout_lower,$(corner)).lib) $(LAYOUT_BUILD)/$(1)/layout/$(1).slow.lib

$(LAYOUT_BUILD)/$(1)/place/$(1).lef: $(LAYOUT_BUILD)/$(1)/place/$(1).ss.lib

$(LAYOUT_BUILD)/$(1)/layout/$(1).slow.lib: $(LAYOUT_BUILD)/$(1)/place/$(1).ss.lib
	mkdir -p $$(@D)
	ln -sf ../place/$(1).ss.lib $$@
endef

$(foreach level,gsch_slice gsch_engine,$(foreach corner,$(LAYOUT_CORNERS),$(eval $(call layout_corner,$(level),$(corner)))))
$(foreach level,gsch_slice gsch_engine,$(eval $(call layout_abstract,$(level))))

.PHONY: $(foreach level,$(LAYOUT_LEVELS),floorplan-$(level) place-$(level) check-floorplan-$(level)) abstract-gsch_slice abstract-gsch_engine

# Floorplan and placement of the partitions and the top

include tools/layout_rules.mk

LAYOUT_LEVELS := gsch_slice gsch_engine gsch_top
LAYOUT_BUILD ?= $(BUILD)
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON_EXE ?= python3
LAYOUT_LIBRARY := $(wildcard flow/lib/*.tcl)
REV2_RESULTS := $(LAYOUT_BUILD)/gsch_top-rev2

gsch_slice_NETLIST ?= $(LAYOUT_BUILD)/gsch_slice/synth/gsch_slice.v
gsch_engine_NETLIST ?= $(LAYOUT_BUILD)/gsch_engine/synth/gsch_engine.v
gsch_top_NETLIST ?= $(LAYOUT_BUILD)/gsch_top/synth/gsch_top.v
gsch_slice_SDC ?= $(abspath constraints/gsch_slice$(GRADE_SUFFIX).func.sdc)
gsch_engine_SDC ?= $(abspath constraints/gsch_engine$(GRADE_SUFFIX).func.sdc)
gsch_top_SDC ?= $(abspath constraints/gsch_top$(GRADE_SUFFIX).func.sdc)

# The engine faces its pins to the slice's, and the top reads both
# partitions as placed abstracts.
gsch_engine_FLOORPLAN_INPUTS := $(LAYOUT_BUILD)/gsch_slice/floorplan/gsch_slice.def
# The slice's floorplan step writes its DEF beside the database.
$(LAYOUT_BUILD)/gsch_slice/floorplan/gsch_slice.def: $(LAYOUT_BUILD)/gsch_slice/floorplan/gsch_slice.odb
# The top is laid out on the routed partitions' abstracts, or with
# PARTITION_STAGE=place on the placed ones.
PARTITION_STAGE ?= final
PARTITION_VIEWS := $(foreach partition,gsch_slice gsch_engine,$(foreach view,lef ss.lib tt.lib ff.lib,\
  $(LAYOUT_BUILD)/$(partition)/$(PARTITION_STAGE)/$(partition).$(view)))
gsch_top_FLOORPLAN_INPUTS := $(PARTITION_VIEWS)

# The constraints leave scan enable free in layout, so that shift paths are
# timed and repaired too.
layout_environment = FLOW_LEVEL=$(1) FLOW_RESULTS=$(LAYOUT_BUILD)/$(1) FLOW_BUILD=$(LAYOUT_BUILD) \
  FLOW_NETLIST=$($(1)_NETLIST) FLOW_SDC=$($(1)_SDC) FLOW_PLATFORM=$(LAYOUT_PLATFORM) \
  FLOW_SCRIPTS=$(abspath flow) SCAN_ENABLE_FREE=1 FLOW_PARTITION_STAGE=$(PARTITION_STAGE) $(if $(GRADE),FLOW_GRADE=$(GRADE))

# Each layout stage has a stamp with the hashes of what it reads, rewritten
# only when one changes, so a stage is redone for a change of content and not
# for a new date. Paths in the stamp count from the checkout, so a build
# folder restored under another checkout keeps its stages.
LAYOUT_SHA = sha256sum $(1) | sed 's|  $(CURDIR)/|  |'

define layout_level
floorplan-$(1): $(LAYOUT_BUILD)/$(1)/floorplan/$(1).odb $(LAYOUT_BUILD)/$(1)/floorplan/$(1).png
place-$(1): $(LAYOUT_BUILD)/$(1)/place/$(1).odb $(LAYOUT_BUILD)/$(1)/place/$(1).png
check-floorplan-$(1): $(LAYOUT_BUILD)/$(1)/floorplan/$(1).odb $(LAYOUT_BUILD)/$(1)/place/$(1).odb
	$(call run_router,$(call layout_environment,$(1)) FLOW_STAGE=floorplan,flow/check_floorplan.tcl,$(LAYOUT_BUILD)/$(1)/check_floorplan.log)
	$(call run_router,$(call layout_environment,$(1)) FLOW_STAGE=place,flow/check_floorplan.tcl,$(LAYOUT_BUILD)/$(1)/check_place.log)
	grep -hE '^(CHECK|FAIL|PASS)' $(LAYOUT_BUILD)/$(1)/check_floorplan.log $(LAYOUT_BUILD)/$(1)/check_place.log

$(LAYOUT_BUILD)/$(1)/floorplan/inputs.sha256: FORCE $($(1)_NETLIST) $($(1)_FLOORPLAN_INPUTS)
	@mkdir -p $$(@D)
	@$$(call LAYOUT_SHA,flow/$(1)/floorplan.tcl $(LAYOUT_LIBRARY) $($(1)_SDC) $($(1)_NETLIST) $($(1)_FLOORPLAN_INPUTS)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_BUILD)/$(1)/floorplan/$(1).odb: $(LAYOUT_BUILD)/$(1)/floorplan/inputs.sha256
	$(call run_router,$(call layout_environment,$(1)),flow/$(1)/floorplan.tcl,$(LAYOUT_BUILD)/$(1)/floorplan.log)

$(LAYOUT_BUILD)/$(1)/place/inputs.sha256: FORCE $(LAYOUT_BUILD)/$(1)/floorplan/$(1).odb
	@mkdir -p $$(@D)
	@$$(call LAYOUT_SHA,flow/$(1)/place.tcl $(LAYOUT_LIBRARY) $(LAYOUT_BUILD)/$(1)/floorplan/$(1).def) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_BUILD)/$(1)/place/$(1).odb: $(LAYOUT_BUILD)/$(1)/place/inputs.sha256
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

# Stages after placement: the tree, routing, an ECO round and the final
# database with its GDS.
gsch_top_STAGE_VIEWS = $(PARTITION_VIEWS)

cts_SCRIPT = flow/$(1)/clock.tcl
cts_FROM := place
route_SCRIPT = flow/route.tcl
route_FROM := cts
eco_SCRIPT = flow/eco.tcl
eco_FROM := route
final_SCRIPT = flow/finish.tcl
final_FROM := eco

define layout_stage
$(LAYOUT_BUILD)/$(1)/$(2)/inputs.sha256: FORCE $(LAYOUT_BUILD)/$(1)/$($(2)_FROM)/$(1).odb
	@mkdir -p $$(@D)
	@$$(call LAYOUT_SHA,$(call $(2)_SCRIPT,$(1)) $(LAYOUT_LIBRARY) $($(1)_SDC) $($(1)_STAGE_VIEWS) \
	    $(LAYOUT_BUILD)/$(1)/$($(2)_FROM)/$(1).def) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_BUILD)/$(1)/$(2)/$(1).odb: $(LAYOUT_BUILD)/$(1)/$(2)/inputs.sha256
	$(call run_router,$(call layout_environment,$(1)),$(call $(2)_SCRIPT,$(1)),$(LAYOUT_BUILD)/$(1)/$(2).log)
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,cts route eco final,$(eval $(call layout_stage,$(level),$(stage)))))

# GDS from the final DEF, with the kit's cells and, at the top, the
# partitions' own GDS. The kit's fake memories have no layout, so their
# cells may stay empty.
LAYOUT_GDS_CELLS := $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_LEFS := $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128,$(LAYOUT_PLATFORM)/lef/$(macro).lef)
gsch_top_GDS_BLOCKS = $(foreach partition,gsch_slice gsch_engine,$(LAYOUT_BUILD)/$(partition)/final/$(partition).gds)
gsch_top_GDS_LEFS = $(foreach partition,gsch_slice gsch_engine,$(LAYOUT_BUILD)/$(partition)/$(PARTITION_STAGE)/$(partition).lef)

define layout_gds
$(LAYOUT_BUILD)/$(1)/final/$(1).gds: $(LAYOUT_BUILD)/$(1)/final/$(1).odb flow/merge_gds.py $($(1)_GDS_BLOCKS)
	$(PYTHON_EXE) flow/merge_gds.py --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt --top $(1) \
	  --def $(LAYOUT_BUILD)/$(1)/final/$(1).def --lef $(LAYOUT_LEFS) $($(1)_GDS_LEFS) \
	  --gds $(LAYOUT_GDS_CELLS) $($(1)_GDS_BLOCKS) --allow-empty 'fake.*' --out $$@.new \
	  > $(LAYOUT_BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/$(1)/gds.log; exit 1; }
	mv $$@.new $$@

cts-$(1): $(LAYOUT_BUILD)/$(1)/cts/$(1).odb $(LAYOUT_BUILD)/$(1)/cts/$(1).png
route-$(1): $(LAYOUT_BUILD)/$(1)/route/$(1).odb $(LAYOUT_BUILD)/$(1)/route/$(1).png
eco-$(1): $(LAYOUT_BUILD)/$(1)/eco/$(1).odb
gds-$(1): $(LAYOUT_BUILD)/$(1)/final/$(1).gds $(LAYOUT_BUILD)/$(1)/final/$(1).png $($(1)_FINAL_VIEWS)
.PHONY: cts-$(1) route-$(1) eco-$(1) gds-$(1)
endef

gsch_slice_FINAL_VIEWS = $(foreach view,lef ss.lib tt.lib ff.lib,$(LAYOUT_BUILD)/gsch_slice/final/gsch_slice.$(view))
gsch_engine_FINAL_VIEWS = $(foreach view,lef ss.lib tt.lib ff.lib,$(LAYOUT_BUILD)/gsch_engine/final/gsch_engine.$(view))

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_gds,$(level))))

# Routed abstracts of the partitions, one corner a session
define routed_corner
$(LAYOUT_BUILD)/$(1)/final/$(1).$(call layout_lower,$(2)).lib: $(LAYOUT_BUILD)/$(1)/final/$(1).odb flow/abstract.tcl $(LAYOUT_LIBRARY)
	$(call run_router,$(call layout_environment,$(1)) FLOW_STAGE=final FLOW_CORNER=$(2),flow/abstract.tcl,$(LAYOUT_BUILD)/$(1)/final.abstract.$(call layout_lower,$(2)).log)
endef

$(foreach level,gsch_slice gsch_engine,$(foreach corner,$(LAYOUT_CORNERS),$(eval $(call routed_corner,$(level),$(corner)))))
$(LAYOUT_BUILD)/gsch_slice/final/gsch_slice.lef: $(LAYOUT_BUILD)/gsch_slice/final/gsch_slice.ss.lib
$(LAYOUT_BUILD)/gsch_engine/final/gsch_engine.lef: $(LAYOUT_BUILD)/gsch_engine/final/gsch_engine.ss.lib

views-gsch_slice: $(gsch_slice_FINAL_VIEWS)
views-gsch_engine: $(gsch_engine_FINAL_VIEWS)
.PHONY: views-gsch_slice views-gsch_engine

# Insertion and skew through the partitions, against the specification's
# limits
check-clock: $(LAYOUT_BUILD)/gsch_top/final/gsch_top.odb
	$(call run_router,$(call layout_environment,gsch_top),flow/check_clock.tcl,$(LAYOUT_BUILD)/gsch_top/check_clock.log)
	grep -E '^(CLOCK|CHECK|FAIL|PASS)' $(LAYOUT_BUILD)/gsch_top/check_clock.log
.PHONY: check-clock

# Flat timing of the top on the routed netlists and SPEF of every level, one
# timer session a mode and corner (make -j 3 flat-timing). A session that
# does not finish leaves no result line, and the summary then fails.
FLAT_RESULTS ?= $(LAYOUT_BUILD)/flat
FLAT_CONSTRAINTS ?= $(abspath constraints)
FLAT_RUNS := func.SS func.FF shift.SS shift.FF
FLAT_TIME_LIMIT := 900
FLAT_TOP_RESULTS ?= $(LAYOUT_BUILD)/gsch_top
STA ?= sta

# Every session reads one copy of the final files, taken with their dates,
# so that a level rebuilt meanwhile cannot mix two layouts in one summary.
$(FLAT_RESULTS)/inputs/copied: FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	-cp -p $(foreach level,gsch_slice gsch_engine,$(foreach kind,v spef,$(LAYOUT_BUILD)/$(level)/final/$(level).$(kind))) \
	  $(foreach kind,v spef,$(FLAT_TOP_RESULTS)/final/gsch_top.$(kind)) $(@D)
	@stamp=$(FLAT_TOP_RESULTS)/final/inputs.sha256; \
	if [ -f $$stamp ]; then grep -E '/gsch_(slice|engine)/final/' $$stamp | sha256sum -c 2>&1 | grep -v ': OK$$' > $(@D)/views_changed.txt; \
	else echo "unknown, $$stamp is missing" > $(@D)/views_changed.txt; fi; true
	touch $@

$(FLAT_RESULTS)/%.log: $(FLAT_RESULTS)/inputs/copied
	rm -f $(FLAT_RESULTS)/$*.result
	-env -u SCAN_ENABLE_FREE FLAT_MODE=$(basename $*) FLAT_CORNER=$(subst .,,$(suffix $*)) \
	  FLAT_SDC=$(FLAT_CONSTRAINTS)/gsch_top$(GRADE_SUFFIX).$(basename $*).sdc FLAT_REPORTS=$(FLAT_RESULTS) \
	  FLAT_INPUTS=$(FLAT_RESULTS)/inputs FLOW_PLATFORM=$(LAYOUT_PLATFORM) \
	  timeout $(FLAT_TIME_LIMIT) /usr/bin/time -v $(STA) -no_splash -threads 1 -exit flow/flat_timing.tcl > $@ 2>&1

# The summary fails where the top was laid out on another LEF of a
# partition than the present one, since its wires may then miss the pins. A
# changed Liberty view is only noted.
flat-timing: $(FLAT_RUNS:%=$(FLAT_RESULTS)/%.log)
	@changed=$$(cat $(FLAT_RESULTS)/inputs/views_changed.txt); \
	{ echo "Flat timing of gsch_top, $$($(STA) -version 2>&1 | head -1)"; \
	  for level in $(LAYOUT_LEVELS); do \
	      echo "$$level final SPEF: $$(date -u -r $(FLAT_RESULTS)/inputs/$$level.spef '+%F %T' 2>/dev/null || echo missing)"; done; \
	  echo "partition views changed since the top was laid out: $${changed:-none}"; \
	  printf '%-6s %-6s %9s %11s %8s %10s %11s %13s %6s  %s\n' mode corner setup_ps setup_tns_ps hold_ps hold_tns_ps unannotated unconstrained time_s result; \
	  for run in $(FLAT_RUNS); do \
	      cat $(FLAT_RESULTS)/$$run.result 2>/dev/null || echo "$${run%.*} $${run#*.} did not finish, see $(FLAT_RESULTS)/$$run.log: FAIL"; done; \
	} > $(FLAT_RESULTS)/summary.rpt; \
	passed=$$(grep -c ' PASS$$' $(FLAT_RESULTS)/summary.rpt); \
	if [ "$$passed" -eq $(words $(FLAT_RUNS)) ] && ! echo "$$changed" | grep -q '\.lef'; then \
	    echo PASS >> $(FLAT_RESULTS)/summary.rpt; else echo FAIL >> $(FLAT_RESULTS)/summary.rpt; fi; \
	cat $(FLAT_RESULTS)/summary.rpt; \
	test "$$(tail -1 $(FLAT_RESULTS)/summary.rpt)" = PASS
.PHONY: flat-timing

# The same on the second revision's top
flat-timing-rev2: $(REV2_RESULTS)/final/gsch_top.odb
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RESULTS=$(REV2_RESULTS) FLAT_RESULTS=$(LAYOUT_BUILD)/flat-rev2
.PHONY: flat-timing-rev2

# Second revision of the top. It starts from the base's placed top, whose
# chains are stitched, on a die whose south strip is ceded, and is placed,
# given its tree and routed again with the base's stage scripts. The
# partitions are the base's, untouched.
rev2_environment = $(call layout_environment,gsch_top) FLOW_RESULTS=$(REV2_RESULTS) FLOW_BASE=$(LAYOUT_BUILD)/gsch_top

$(REV2_RESULTS)/floorplan/inputs.sha256: FORCE $(LAYOUT_BUILD)/gsch_top/place/gsch_top.odb $(PARTITION_VIEWS)
	@mkdir -p $(@D)
	@$(call LAYOUT_SHA,flow/gsch_top/rev2_floorplan.tcl flow/gsch_top/pdn.tcl $(LAYOUT_LIBRARY) $(gsch_top_SDC) \
	    $(PARTITION_VIEWS) $(LAYOUT_BUILD)/gsch_top/place/gsch_top.def) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REV2_RESULTS)/floorplan/gsch_top.odb: $(REV2_RESULTS)/floorplan/inputs.sha256
	$(call run_router,$(rev2_environment),flow/gsch_top/rev2_floorplan.tcl,$(REV2_RESULTS)/floorplan.log)

rev2_place_SCRIPT = flow/gsch_top/rev2_place.tcl
rev2_cts_SCRIPT = flow/gsch_top/clock.tcl
rev2_route_SCRIPT = flow/route.tcl
rev2_eco_SCRIPT = flow/eco.tcl
rev2_final_SCRIPT = flow/finish.tcl
rev2_place_FROM := floorplan

define rev2_stage
$(REV2_RESULTS)/$(1)/inputs.sha256: FORCE $(REV2_RESULTS)/$(or $(rev2_$(1)_FROM),$($(1)_FROM))/gsch_top.odb
	@mkdir -p $$(@D)
	@$$(call LAYOUT_SHA,$(rev2_$(1)_SCRIPT) $(LAYOUT_LIBRARY) $(gsch_top_SDC) $(PARTITION_VIEWS) \
	    $(REV2_RESULTS)/$(or $(rev2_$(1)_FROM),$($(1)_FROM))/gsch_top.def) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(REV2_RESULTS)/$(1)/gsch_top.odb: $(REV2_RESULTS)/$(1)/inputs.sha256
	$(call run_router,$(rev2_environment),$(rev2_$(1)_SCRIPT),$(REV2_RESULTS)/$(1).log)

$(REV2_RESULTS)/$(1)/gsch_top.png: $(REV2_RESULTS)/$(1)/gsch_top.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(rev2_environment) FLOW_STAGE=$(1) \
	  $(OPENROAD) -no_init -exit flow/image.tcl > $(REV2_RESULTS)/$(1).image.log 2>&1

$(1)-gsch_top-rev2: $(REV2_RESULTS)/$(1)/gsch_top.odb $(REV2_RESULTS)/$(1)/gsch_top.png
.PHONY: $(1)-gsch_top-rev2
endef
$(foreach stage,place cts route eco final,$(eval $(call rev2_stage,$(stage))))

floorplan-gsch_top-rev2: $(REV2_RESULTS)/floorplan/gsch_top.odb
.PHONY: floorplan-gsch_top-rev2 gds-gsch_top-rev2 check-floorplan-gsch_top-rev2 check-clock-rev2

$(REV2_RESULTS)/final/gsch_top.gds: $(REV2_RESULTS)/final/gsch_top.odb flow/merge_gds.py $(gsch_top_GDS_BLOCKS)
	$(PYTHON_EXE) flow/merge_gds.py --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt --top gsch_top \
	  --def $(REV2_RESULTS)/final/gsch_top.def --lef $(LAYOUT_LEFS) $(gsch_top_GDS_LEFS) \
	  --gds $(LAYOUT_GDS_CELLS) $(gsch_top_GDS_BLOCKS) --allow-empty 'fake.*' --out $@.new \
	  > $(REV2_RESULTS)/gds.log 2>&1 || { tail -20 $(REV2_RESULTS)/gds.log; exit 1; }
	mv $@.new $@

gds-gsch_top-rev2: $(REV2_RESULTS)/final/gsch_top.gds $(REV2_RESULTS)/final/gsch_top.png

check-floorplan-gsch_top-rev2: $(REV2_RESULTS)/floorplan/gsch_top.odb $(REV2_RESULTS)/place/gsch_top.odb
	$(call run_router,$(rev2_environment) FLOW_STAGE=floorplan,flow/check_floorplan.tcl,$(REV2_RESULTS)/check_floorplan.log)
	$(call run_router,$(rev2_environment) FLOW_STAGE=place,flow/check_floorplan.tcl,$(REV2_RESULTS)/check_place.log)
	grep -hE '^(CHECK|FAIL|PASS)' $(REV2_RESULTS)/check_floorplan.log $(REV2_RESULTS)/check_place.log

check-clock-rev2: $(REV2_RESULTS)/final/gsch_top.odb
	$(call run_router,$(rev2_environment),flow/check_clock.tcl,$(REV2_RESULTS)/check_clock.log)
	grep -E '^(CLOCK|CHECK|FAIL|PASS)' $(REV2_RESULTS)/check_clock.log

# Small copies of the routed pictures for runs/, 600 pixels wide with 32 colours
# The grade's pictures carry its suffix (runs/gsch_top_1ghz_final.png).
LAYOUT_PICTURES := $(foreach level,$(LAYOUT_LEVELS),runs/$(level)$(GRADE_SUFFIX)_final.png) $(if $(GRADE),,runs/gsch_top-rev2_final.png)
pictures: $(LAYOUT_PICTURES)
runs/gsch_top-rev2_final.png: $(REV2_RESULTS)/final/gsch_top.png
	magick $< -resize 600x +dither -colors 32 -strip $@
$(foreach level,$(LAYOUT_LEVELS),$(eval runs/$(level)$(GRADE_SUFFIX)_final.png: $(LAYOUT_BUILD)/$(level)/final/$(level).png ; \
  magick $$< -resize 600x +dither -colors 32 -strip $$@))
.PHONY: pictures

# ECO 2 on the released routed partitions of the base and the grade, and
# the shipping tops on the ECO'd partitions
#
# Each partition's ECO level starts from its final database, which make
# still builds from the frozen scripts, and writes the stage folder eco2
# beside it (build/LEVEL/eco2, build/1ghz/LEVEL/eco2 in the grade). A top's ECO level keeps its
# shipping database as it is and only streams its GDS again around the
# ECO'd partitions' GDS.

ECO2_PARTITIONS := gsch_slice gsch_engine
ECO2_TOPS := $(if $(GRADE),gsch_top-eco2,gsch_top-eco2 gsch_top-rev2-eco2)
ECO2_TOP_FROM_gsch_top-eco2 := $(if $(GRADE),$(LAYOUT_BUILD)/gsch_top/final,$(LAYOUT_BUILD)/gsch_top-eco1/final)
ECO2_TOP_FROM_gsch_top-rev2-eco2 := $(LAYOUT_BUILD)/gsch_top-rev2-eco1/final
ECO2_TOP_FILES := odb def v spef

eco2_environment = $(call layout_environment,$(1)) ECO_FROM=$(LAYOUT_BUILD)/$(1)/final

define eco2_partition
$(LAYOUT_BUILD)/$(1)/eco2/inputs.sha256: FORCE $(LAYOUT_BUILD)/$(1)/final/$(1).odb
	@mkdir -p $$(@D)
	@$$(call LAYOUT_SHA,flow/eco2.tcl $(LAYOUT_LIBRARY) $(LAYOUT_BUILD)/$(1)/final/$(1).def) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_BUILD)/$(1)/eco2/$(1).odb: $(LAYOUT_BUILD)/$(1)/eco2/inputs.sha256
	$(call run_router,$(call eco2_environment,$(1)),flow/eco2.tcl,$(LAYOUT_BUILD)/$(1)/eco2.log)
	grep '^ECO2 ' $(LAYOUT_BUILD)/$(1)/eco2.log

$(LAYOUT_BUILD)/$(1)/eco2/$(1).gds: $(LAYOUT_BUILD)/$(1)/eco2/$(1).odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt --top $(1) \
	  --def $(LAYOUT_BUILD)/$(1)/eco2/$(1).def --lef $(LAYOUT_LEFS) \
	  --gds $(LAYOUT_GDS_CELLS) --allow-empty 'fake.*' --out $$@.new \
	  > $(LAYOUT_BUILD)/$(1)/eco2.gds.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/$(1)/eco2.gds.log; exit 1; }
	mv $$@.new $$@

$(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_BUILD)/$(1)/eco2/$(1).$(call layout_lower,$(corner)).lib): \
$(LAYOUT_BUILD)/$(1)/eco2/$(1).%.lib: $(LAYOUT_BUILD)/$(1)/eco2/$(1).odb flow/abstract.tcl $(LAYOUT_LIBRARY)
	$(call run_router,$(call eco2_environment,$(1)) FLOW_STAGE=eco2 FLOW_CORNER=$$(shell echo $$* | tr a-z A-Z),flow/abstract.tcl,$(LAYOUT_BUILD)/$(1)/eco2.abstract.$$*.log)
$(LAYOUT_BUILD)/$(1)/eco2/$(1).lef: $(LAYOUT_BUILD)/$(1)/eco2/$(1).ss.lib

eco2_$(1)_VIEWS := $(foreach view,gds lef ss.lib tt.lib ff.lib,$(LAYOUT_BUILD)/$(1)/eco2/$(1).$(view))
eco-$(1)-eco2: $(LAYOUT_BUILD)/$(1)/eco2/$(1).odb
gds-$(1)-eco2: $$(eco2_$(1)_VIEWS)
signoff-$(1)-eco2: gds-$(1)-eco2
	signoff run signoff/$(1)$(GRADE_SUFFIX)_eco2.toml $(SIGNOFF_FLAGS)
.PHONY: eco-$(1)-eco2 gds-$(1)-eco2 signoff-$(1)-eco2
endef

$(foreach partition,$(ECO2_PARTITIONS),$(eval $(call eco2_partition,$(partition))))

ECO2_BLOCK_GDS := $(foreach partition,$(ECO2_PARTITIONS),$(LAYOUT_BUILD)/$(partition)/eco2/$(partition).gds)
ECO2_BLOCK_LEFS := $(foreach partition,$(ECO2_PARTITIONS),$(LAYOUT_BUILD)/$(partition)/eco2/$(partition).lef)

# The top's files are copied unchanged, so that its hand-off reads one
# folder.
define eco2_top
$(foreach kind,$(ECO2_TOP_FILES),$(eval $(call handoff_copy,$(LAYOUT_BUILD)/$(1)/final/gsch_top.$(kind),$(ECO2_TOP_FROM_$(1))/gsch_top.$(kind))))

$(LAYOUT_BUILD)/$(1)/final/gsch_top.gds: $(LAYOUT_BUILD)/$(1)/final/gsch_top.def flow/merge_gds.py $(ECO2_BLOCK_GDS) $(ECO2_BLOCK_LEFS)
	$(PYTHON_EXE) flow/merge_gds.py --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt --top gsch_top \
	  --def $(LAYOUT_BUILD)/$(1)/final/gsch_top.def --lef $(LAYOUT_LEFS) $(ECO2_BLOCK_LEFS) \
	  --gds $(LAYOUT_GDS_CELLS) $(ECO2_BLOCK_GDS) --allow-empty 'fake.*' --out $$@.new \
	  > $(LAYOUT_BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/$(1)/gds.log; exit 1; }
	mv $$@.new $$@

gds-$(1): $(foreach kind,$(ECO2_TOP_FILES) gds,$(LAYOUT_BUILD)/$(1)/final/gsch_top.$(kind))
signoff-$(1): gds-$(1)
	signoff run signoff/$(subst -,_,$(subst gsch_top,gsch_top$(GRADE_SUFFIX),$(1))).toml $(SIGNOFF_FLAGS)
.PHONY: gds-$(1) signoff-$(1)
endef

$(foreach top,$(ECO2_TOPS),$(eval $(call eco2_top,$(top))))

eco2: $(foreach level,$(ECO2_PARTITIONS),gds-$(level)-eco2) $(foreach top,$(ECO2_TOPS),gds-$(top))
.PHONY: eco2

# The grade's levels from the base's command line
ifeq ($(GRADE),)
$(foreach target,gds signoff,$(foreach partition,$(ECO2_PARTITIONS),$(eval $(target)-$(partition)_1ghz-eco2: ; \
  $$(MAKE) --no-print-directory GRADE=1ghz $(target)-$(partition)-eco2)))
$(foreach target,gds signoff,$(eval $(target)-gsch_top_1ghz-eco2: ; $$(MAKE) --no-print-directory GRADE=1ghz $(target)-gsch_top-eco2))
.PHONY: $(foreach target,gds signoff,$(foreach level,$(ECO2_PARTITIONS) gsch_top,$(target)-$(level)_1ghz-eco2))
endif

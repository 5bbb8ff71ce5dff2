# ECO 1 on the released routed tops of the base and the second revision
#
# Each ECO level starts from its revision's final database, which make still
# builds from the frozen scripts, adds the ECO's delay cells (flow/eco1.tcl)
# and ends with the base's finishing stage, into build/LEVEL.

ECO1_LEVELS := gsch_top-eco1 gsch_top-rev2-eco1
ECO1_FROM_gsch_top-eco1 := $(LAYOUT_BUILD)/gsch_top/final
ECO1_FROM_gsch_top-rev2-eco1 := $(REV2_RESULTS)/final

# Sign-off configuration of each level
ECO1_CONFIG_gsch_top-eco1 := signoff/gsch_top_eco1.toml
ECO1_CONFIG_gsch_top-rev2-eco1 := signoff/gsch_top_rev2_eco1.toml

eco1_environment = $(call layout_environment,gsch_top) FLOW_RESULTS=$(LAYOUT_BUILD)/$(1) ECO_FROM=$(ECO1_FROM_$(1))

define eco1_level
$(LAYOUT_BUILD)/$(1)/eco/inputs.sha256: FORCE $(ECO1_FROM_$(1))/gsch_top.odb
	@mkdir -p $$(@D)
	@$$(call LAYOUT_SHA,flow/eco1.tcl $(LAYOUT_LIBRARY) $(gsch_top_SDC) $(PARTITION_VIEWS) $(ECO1_FROM_$(1))/gsch_top.def) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_BUILD)/$(1)/eco/gsch_top.odb: $(LAYOUT_BUILD)/$(1)/eco/inputs.sha256
	$(call run_router,$(call eco1_environment,$(1)),flow/eco1.tcl,$(LAYOUT_BUILD)/$(1)/eco.log)

$(LAYOUT_BUILD)/$(1)/final/inputs.sha256: FORCE $(LAYOUT_BUILD)/$(1)/eco/gsch_top.odb
	@mkdir -p $$(@D)
	@$$(call LAYOUT_SHA,flow/finish.tcl $(LAYOUT_LIBRARY) $(gsch_top_SDC) $(PARTITION_VIEWS) $(LAYOUT_BUILD)/$(1)/eco/gsch_top.def) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_BUILD)/$(1)/final/gsch_top.odb: $(LAYOUT_BUILD)/$(1)/final/inputs.sha256
	$(call run_router,$(call eco1_environment,$(1)),flow/finish.tcl,$(LAYOUT_BUILD)/$(1)/final.log)

$(LAYOUT_BUILD)/$(1)/final/gsch_top.gds: $(LAYOUT_BUILD)/$(1)/final/gsch_top.odb flow/merge_gds.py $(gsch_top_GDS_BLOCKS)
	$(PYTHON_EXE) flow/merge_gds.py --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt --top gsch_top \
	  --def $(LAYOUT_BUILD)/$(1)/final/gsch_top.def --lef $(LAYOUT_LEFS) $(gsch_top_GDS_LEFS) \
	  --gds $(LAYOUT_GDS_CELLS) $(gsch_top_GDS_BLOCKS) --allow-empty 'fake.*' --out $$@.new \
	  > $(LAYOUT_BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/$(1)/gds.log; exit 1; }
	mv $$@.new $$@

$(LAYOUT_BUILD)/$(1)/final/gsch_top.png: $(LAYOUT_BUILD)/$(1)/final/gsch_top.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(call eco1_environment,$(1)) FLOW_STAGE=final \
	  $(OPENROAD) -no_init -exit flow/image.tcl > $(LAYOUT_BUILD)/$(1)/final.image.log 2>&1

eco-$(1): $(LAYOUT_BUILD)/$(1)/eco/gsch_top.odb
gds-$(1): $(LAYOUT_BUILD)/$(1)/final/gsch_top.gds $(LAYOUT_BUILD)/$(1)/final/gsch_top.png
signoff-$(1): gds-$(1)
	signoff run $(ECO1_CONFIG_$(1)) $(SIGNOFF_FLAGS)

check-clock-$(1): $(LAYOUT_BUILD)/$(1)/final/gsch_top.odb
	$(call run_router,$(call eco1_environment,$(1)),flow/check_clock.tcl,$(LAYOUT_BUILD)/$(1)/check_clock.log)
	grep -E '^(CLOCK|CHECK|FAIL|PASS)' $(LAYOUT_BUILD)/$(1)/check_clock.log

flat-timing-$(1): $(LAYOUT_BUILD)/$(1)/final/gsch_top.odb
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RESULTS=$(LAYOUT_BUILD)/$(1) FLAT_RESULTS=$(LAYOUT_BUILD)/flat-$(1)

.PHONY: eco-$(1) gds-$(1) signoff-$(1) check-clock-$(1) flat-timing-$(1)
endef

$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_level,$(level))))

eco1: $(foreach level,$(ECO1_LEVELS),gds-$(level))
.PHONY: eco1

runs/gsch_top-eco1_final.png runs/gsch_top-rev2-eco1_final.png: runs/%_final.png: $(LAYOUT_BUILD)/%/final/gsch_top.png
	magick $< -resize 600x +dither -colors 32 -strip $@
pictures-eco1: runs/gsch_top-eco1_final.png runs/gsch_top-rev2-eco1_final.png
.PHONY: pictures-eco1

# Synthesis (gatesyn), equivalence (eqcheck) and early sign-off of each level

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Absolute paths, as the layout rules name the netlists. The Makefile sets
# BUILD and GRADE_SUFFIX for a speed grade.
BUILD ?= $(abspath build)
GRADE_SUFFIX ?=

# RTL that synthesis reads: the frozen rtl/, or a grade's patched copy
RTL_DIR ?= rtl
SYNTH_ENV = RTL_DIR=$(RTL_DIR) SYNTH_SDC=constraints/$(1)$(GRADE_SUFFIX).func.sdc $(if $(SYNTH_VTS),SYNTH_VTS="$(SYNTH_VTS)")

LEVELS := gsch_slice gsch_engine gsch_top
HARDENED := gsch_slice gsch_engine
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow views of the hardened partitions, once layout has made them
PARTITION_SLOW_LIBS ?= $(wildcard $(foreach block,$(HARDENED),$(BUILD)/$(block)/place/$(block).ss.lib))

# The placed database of a level and its netlist, written by the layout flow
PLACED_DEF = $(BUILD)/$(1)/place/$(1).def
PLACED_NETLIST = $(BUILD)/$(1)/place/$(1).v

# Every threshold at the slow corner, and the macros, for equivalence
STD_LIBS := $(foreach vt,RVT LVT SLVT,\
    $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128,$(LIB_DIR)/$(macro).lib)

hardened_of = $(if $(filter gsch_top,$(1)),$(HARDENED))

# Four-state simulation without timing, at most two threads, for tests/checks.mk
CHECK_SEED ?= 1
CHECK_SIM ?= poppy sim --seed $(CHECK_SEED) --threads 2 --build-threads 2 -nospecify

.PHONY: FORCE tool-versions tools-present tool-logs
FORCE:

tools-present:
	@for tool in gatesyn laypnr eqcheck signoff; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done

# Content stamp of what synthesis reads
# The stamp is rewritten only when a hash changes, so make's dates follow the contents.
# Its paths count from the checkout, as the layout stamps' do.
$(BUILD)/synth/%/inputs.sha256: FORCE $(GRADE_RTL_STAMP)
	@mkdir -p $(@D)
	@RTL_DIR=$(RTL_DIR) tclsh tools/rtl_files.tcl $* $(call hardened_of,$*) > $(@D)/files.new
	@{ sha256sum $$(cat $(@D)/files.new) tools/synth.tcl constraints/$*$(GRADE_SUFFIX).func.sdc \
	      $(if $(call hardened_of,$*),$(PARTITION_SLOW_LIBS)) /opt/signoff/sdc.tcl; \
	   gatesyn --version; echo "threshold voltages: $(or $(SYNTH_VTS),RVT LVT)"; } | sed 's|  $(CURDIR)/|  |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@if cmp -s $(@D)/files.new $(@D)/files.txt; then rm $(@D)/files.new; else mv $(@D)/files.new $(@D)/files.txt; fi

define level_rules
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/synth/$(1)/inputs.sha256
	$(call SYNTH_ENV,$(1)) gatesyn tools/synth.tcl $(1) $(BUILD)/$(1)/synth $(BUILD)/synth/$(1) $$$$(cat $(BUILD)/synth/$(1)/files.txt) \
	    $(if $(call hardened_of,$(1)),-- $$(PARTITION_SLOW_LIBS)) > $(BUILD)/synth/$(1)/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/$(1)/synth.log; exit 1; }
	@! grep 'SDC-002' $(BUILD)/synth/$(1)/synth.log || { echo "$(1): a constraint failed in synthesis"; rm $$@; exit 1; }
	@grep -E 'FLOW-040|FLOW-046|PROOF-001|ERROR|Warning' $(BUILD)/synth/$(1)/synth.log > $(BUILD)/synth/$(1)/excerpt.txt || true
	@grep FLOW-040 $(BUILD)/synth/$(1)/synth.log

.PHONY: synth-$(1) eq-$(1) eq-placed-$(1) early-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v

eq-$(1): $(BUILD)/$(1)/synth/$(1).v
	tclsh tools/eqcheck_run.tcl $(1) $$< $$(realpath $(BUILD))/eq/$(1) \
	    $(BUILD)/synth/$(1)/stages "$(call hardened_of,$(1))" $(STD_LIBS) $(MACRO_LIBS)

eq-placed-$(1): $(BUILD)/$(1)/synth/$(1).v
	tclsh tools/eqcheck_run.tcl $(1) $(call PLACED_NETLIST,$(1)) $$(realpath $(BUILD))/eq/$(1).placed \
	    $(BUILD)/synth/$(1)/stages "$(call hardened_of,$(1))" $(STD_LIBS) $(MACRO_LIBS)

# The early run judges the placed DEF where there is one, else the netlist.
early-$(1): $(BUILD)/$(1)/synth/$(1).v
	signoff run signoff/$(1)$(GRADE_SUFFIX).toml -j 4 --out $(BUILD)/early/$(1) \
	    --early $$(or $$(EARLY_INPUT),$$(wildcard $(call PLACED_DEF,$(1))),$$<)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Versions for tools/README.rst
tool-versions:
	@for tool in gatesyn laypnr poppy eqcheck; do $$tool --version 2>&1 | head -1; done

# Log excerpts for tools/logs, from the last run of each step
tool-logs:
	@mkdir -p tools/logs
	@for level in $(LEVELS); do \
	    if [ -f $(BUILD)/synth/$$level/excerpt.txt ]; then \
	        { echo "# make synth-$$level, excerpt of build/synth/$$level/synth.log"; \
	          cat $(BUILD)/synth/$$level/excerpt.txt; } > tools/logs/$$level.synth.txt; fi; \
	    for run in $$level $$level.placed; do \
	        log=$$(realpath $(BUILD))/eq/$$run/run.log; \
	        if [ -f $$log ]; then \
	            { echo "# make eq-$${run/$$level.placed/placed-$$level}, excerpt of build/eq/$$run/run.log"; \
	              grep -E 'Verdict|error' $$log; } > tools/logs/$$run.eqcheck.txt; fi; \
	    done; \
	done

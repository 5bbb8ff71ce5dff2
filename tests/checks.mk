# Project checks: scan shift through every chain, four-state reset, SLVT share
# Reads BUILD, LEVELS and PLACED_NETLIST from tools/tools.mk.

CHECKS_BUILD := $(BUILD)/checks
CHECK_SEED ?= 1

# CHECK_SIM, the four-state simulator's command line, comes from tools/tools.mk.

MACRO_MODELS := tb/macros/fakeram_256x128.v tb/macros/fakeregfile_128x64.v tb/macros/fakeregfile_64x64.v

.PHONY: checks checks-rev2 check-xreset check-xreset-placed check-xreset-rtl \
    $(foreach level,$(LEVELS),check-scan-$(level) check-slvt-$(level))

checks: $(foreach level,$(LEVELS),check-scan-$(level)) check-xreset check-xreset-placed \
    $(foreach level,$(LEVELS),check-slvt-$(level))

# The second revision's top: its own stitched netlist, which keeps the
# base's chains, and its own final layout, with the base's partitions
REV2_CHECKS = CHECKS_BUILD=$(BUILD)/checks-rev2 \
    SCAN_NETLISTS_gsch_top="$(foreach level,gsch_top-rev2/place/gsch_top gsch_slice/place/gsch_slice gsch_engine/place/gsch_engine,$(BUILD)/$(level).v)" \
    XRESET_PLACED_NETLISTS="$(foreach level,gsch_top-rev2/place/gsch_top gsch_slice/place/gsch_slice gsch_engine/place/gsch_engine,$(BUILD)/$(level).v) $(MACRO_MODELS)" \
    SLVT_INPUT_gsch_top=$(BUILD)/gsch_top-rev2/final/gsch_top.def
checks-rev2:
	$(MAKE) --no-print-directory $(REV2_CHECKS) check-scan-gsch_top check-xreset-placed check-slvt-gsch_top

# The ECO 1 tops of both revisions: their final netlists, whose chains are
# the released tops', and final layouts, with the base's partitions
eco1_checks = CHECKS_BUILD=$(BUILD)/checks-$(1) \
    SCAN_NETLISTS_gsch_top="$(foreach level,$(1)/final/gsch_top gsch_slice/place/gsch_slice gsch_engine/place/gsch_engine,$(BUILD)/$(level).v)" \
    XRESET_PLACED_NETLISTS="$(foreach level,$(1)/final/gsch_top gsch_slice/place/gsch_slice gsch_engine/place/gsch_engine,$(BUILD)/$(level).v) $(MACRO_MODELS)" \
    SLVT_INPUT_gsch_top=$(BUILD)/$(1)/final/gsch_top.def
checks-eco1:
	$(MAKE) --no-print-directory $(call eco1_checks,gsch_top-eco1) check-scan-gsch_top check-xreset-placed check-slvt-gsch_top
	$(MAKE) --no-print-directory $(call eco1_checks,gsch_top-rev2-eco1) check-scan-gsch_top check-xreset-placed check-slvt-gsch_top
.PHONY: checks-eco1

# Scan shift

# The stitched netlist of each level, the top's with its partitions'
SCAN_NETLISTS_gsch_slice ?= $(call PLACED_NETLIST,gsch_slice)
SCAN_NETLISTS_gsch_engine ?= $(call PLACED_NETLIST,gsch_engine)
SCAN_NETLISTS_gsch_top ?= $(foreach level,gsch_top gsch_slice gsch_engine,$(call PLACED_NETLIST,$(level)))

# Chains that shift on clk_axi, which the top forwards as s_axil_aclk
SCAN_DIVIDED_gsch_top ?= 26

define scan_check
check-scan-$(1):
	@tclsh tests/scan/scan_shift.tcl prepare $(CHECKS_BUILD)/scan/$(1) $(1) "$(SCAN_DIVIDED_$(1))" \
	    $(SCAN_NETLISTS_$(1)) $(MACRO_MODELS)
	@$(CHECK_SIM) -f $(CHECKS_BUILD)/scan/$(1)/files.f --top scan_shift_tb > $(CHECKS_BUILD)/scan/$(1)/sim.log 2>&1 \
	    || { tail -5 $(CHECKS_BUILD)/scan/$(1)/sim.log; echo "FAIL scan_shift $(1): the simulation stopped"; exit 1; }
	@tclsh tests/scan/scan_shift.tcl judge $(CHECKS_BUILD)/scan/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_check,$(level))))

# Four-state reset of the top

XRESET_NETLISTS ?= $(foreach level,gsch_top gsch_slice gsch_engine,$(BUILD)/$(level)/synth/$(level).v)
XRESET_PLACED_NETLISTS ?= $(foreach level,gsch_top gsch_slice gsch_engine,$(call PLACED_NETLIST,$(level)))
XRESET_RTL := $(filter rtl/% tb/macros/%,$(shell cat tb/gsch_tb.f))

# The testbench prints its own verdict. A run that stops without one fails.
define xreset_check
check-xreset$(1):
	@tclsh tests/xreset/xreset.tcl $(CHECKS_BUILD)/xreset/$(2) $(3) "$(SCAN_DIVIDED_gsch_top)" $(4)
	@status=0; \
	$(CHECK_SIM) -f $(CHECKS_BUILD)/xreset/$(2)/files.f --top xreset_tb > $(CHECKS_BUILD)/xreset/$(2)/sim.log 2>&1 || status=$$$$?; \
	grep -E '^(unknown|arr_ready|s_axil_aclk|FIGURE|PASS|FAIL)' $(CHECKS_BUILD)/xreset/$(2)/sim.log; \
	if [ $$$$status -ne 0 ] || ! grep -q '^PASS xreset' $(CHECKS_BUILD)/xreset/$(2)/sim.log; then \
	    grep -q '^FAIL xreset' $(CHECKS_BUILD)/xreset/$(2)/sim.log || \
	        { tail -5 $(CHECKS_BUILD)/xreset/$(2)/sim.log; echo "FAIL xreset: the simulation stopped without a verdict"; }; \
	    exit 1; \
	fi
endef
$(eval $(call xreset_check,,netlist,netlist,$(XRESET_NETLISTS) $(MACRO_MODELS)))
$(eval $(call xreset_check,-placed,placed,netlist,$(XRESET_PLACED_NETLISTS) $(MACRO_MODELS)))
$(eval $(call xreset_check,-rtl,rtl,rtl,$(XRESET_RTL)))

# SLVT share of each level's own cells

define slvt_check
SLVT_INPUT_$(1) ?= $(BUILD)/$(1)/final/$(1).def
check-slvt-$(1):
	@tclsh tests/slvt/slvt_share.tcl $$(SLVT_INPUT_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call slvt_check,$(level))))

# M4.W.3 markers of the top's drc on the memories' supply pins. Sign-off
# draws a memory's LEF pins only where the DEF places it, so at the top, where
# the memories sit inside the partitions, the grid vias on their supply pins
# show bare enclosures. This check reads the markers of the last whole
# sign-off of the top and fails on any that lies off those pins.
BLACKBOX_LEFS := $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
BLACKBOX_MARKERS ?= $(abspath build)/signoff/gsch_top$(GRADE_SUFFIX)/drc/violations.txt

.PHONY: check-blackbox-markers check-blackbox-markers-rev2 check-blackbox-markers-fault
check-blackbox-markers:
	$(PYTHON_EXE) tests/blackbox/pin_markers.py --gds $(BUILD)/gsch_top/final/gsch_top.gds \
	    --violations $(BLACKBOX_MARKERS) --rule M4.W.3 --layer M4 --lef $(BLACKBOX_LEFS)

# The same on the second revision's top
check-blackbox-markers-rev2:
	$(PYTHON_EXE) tests/blackbox/pin_markers.py --gds $(BUILD)/gsch_top-rev2/final/gsch_top.gds \
	    --violations $(BUILD)/signoff/gsch_top-rev2/drc/violations.txt --rule M4.W.3 --layer M4 --lef $(BLACKBOX_LEFS)

# The same on the ECO 1 tops
check-blackbox-markers-eco1:
	$(PYTHON_EXE) tests/blackbox/pin_markers.py --gds $(BUILD)/gsch_top-eco1/final/gsch_top.gds \
	    --violations $(BUILD)/signoff/gsch_top-eco1/drc/violations.txt --rule M4.W.3 --layer M4 --lef $(BLACKBOX_LEFS)
check-blackbox-markers-rev2-eco1:
	$(PYTHON_EXE) tests/blackbox/pin_markers.py --gds $(BUILD)/gsch_top-rev2-eco1/final/gsch_top.gds \
	    --violations $(BUILD)/signoff/gsch_top-rev2-eco1/drc/violations.txt --rule M4.W.3 --layer M4 --lef $(BLACKBOX_LEFS)
.PHONY: check-blackbox-markers-eco1 check-blackbox-markers-rev2-eco1

# The same check on one marker on a pin and one off all pins must fail.
check-blackbox-markers-fault:
	! $(MAKE) --no-print-directory check-blackbox-markers BLACKBOX_MARKERS=tests/cases/m4w3_off_pin.txt

# Pin comparison on a small case: the revision's die starts at y = 18.72 um
# with its LEF in the router's form, and one west pin is moved 0.128 um north
# in its DEF and LEF. The comparison must fail on that pin alone (exit 1),
# and must refuse a LEF whose SIZE fits no frame (exit 2).
PINS_CASES := tests/cases/pins
PINS_BUILD := $(BUILD)/pins
pins_compare = $(PYTHON_EXE) tests/pins/compare_pins.py --top gsch_top --labels base case \
    --base-def $(PINS_CASES)/base.def --base-lef $(PINS_CASES)/base.lef --def $(PINS_CASES)/$(1) --lef $(PINS_CASES)/$(2)

.PHONY: check-pins-fault check-pins-frame-fault
check-pins-fault:
	@mkdir -p $(PINS_BUILD)
	@status=0; $(call pins_compare,moved.def,moved.lef) > $(PINS_BUILD)/fault.rpt || status=$$?; \
	cat $(PINS_BUILD)/fault.rpt; \
	if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL ' $(PINS_BUILD)/fault.rpt)" -eq 2 ] \
	    && grep -q '^FAIL   arr_data\[3\] ' $(PINS_BUILD)/fault.rpt && grep -q '^FAIL pins: 1 of 6 ' $(PINS_BUILD)/fault.rpt; then \
	    echo "PASS check-pins-fault: the comparison failed on the moved pin alone"; \
	else echo "FAIL check-pins-fault: exit $$status, the moved pin alone was not caught"; exit 1; fi

check-pins-frame-fault:
	@mkdir -p $(PINS_BUILD)
	@status=0; $(call pins_compare,moved.def,unframed.lef) > $(PINS_BUILD)/frame_fault.rpt || status=$$?; \
	cat $(PINS_BUILD)/frame_fault.rpt; \
	if [ $$status -eq 2 ] && grep -q "^FAIL cannot compare: case LEF: .*frame is unknown" $(PINS_BUILD)/frame_fault.rpt; then \
	    echo "PASS check-pins-frame-fault: the comparison refused the unframed LEF"; \
	else echo "FAIL check-pins-frame-fault: exit $$status, the unframed LEF was not refused"; exit 1; fi

# Final DEFs against the release's record, so that a release run shows that
# it built the recorded layouts: the 900 MHz base and second revision, the
# 1.0 GHz grade, and every level that ships (the partitions, the ECO 1 tops
# and the grade). The partitions' lines are also those of releases 1.2 to
# 1.6. Lines that differ are printed.
BASE_DEFS_RECORD ?= runs/release-1.7-base-defs.sha256
BASE_DEFS := gsch_slice/final/gsch_slice.def gsch_engine/final/gsch_engine.def \
    gsch_top/final/gsch_top.def gsch_top-rev2/final/gsch_top.def
GRADE_DEFS_RECORD ?= runs/release-1.7-grade-defs.sha256
GRADE_DEFS := 1ghz/gsch_slice/final/gsch_slice.def 1ghz/gsch_engine/final/gsch_engine.def 1ghz/gsch_top/final/gsch_top.def
SHIPPING_DEFS_RECORD ?= runs/release-1.7-shipping-defs.sha256
SHIPPING_DEFS := gsch_slice/final/gsch_slice.def gsch_engine/final/gsch_engine.def \
    gsch_top-eco1/final/gsch_top.def gsch_top-rev2-eco1/final/gsch_top.def $(GRADE_DEFS)

# $(1) name, $(2) variable of the record, $(3) variable of the DEFs, $(4)
# release, $(5) what the record holds, $(6) the top's DEF
define defs_check
.PHONY: check-$(1)-defs check-$(1)-defs-fault record-$(1)-defs
check-$(1)-defs:
	@grep -v '^#' $$(abspath $$($(2))) > $(abspath build)/$(1)_defs.sha256
	@test "$$$$(wc -l < $(abspath build)/$(1)_defs.sha256)" -eq $(words $($(3))) || \
	    { echo "FAIL check-$(1)-defs: $$($(2)) does not list the $(words $($(3))) DEFs"; exit 1; }
	@cd $(abspath build) && if sha256sum --strict -c $(1)_defs.sha256; then \
	    echo "PASS check-$(1)-defs: the $(words $($(3))) final DEFs equal release $(4)'s"; \
	else echo "FAIL check-$(1)-defs: a final DEF differs from release $(4)'s, or is missing"; exit 1; fi

# The same check against a record whose top hash has one digit changed must fail on the top alone.
check-$(1)-defs-fault:
	@status=0; $$(MAKE) --no-print-directory check-$(1)-defs $(2)=tests/cases/$(1)_defs/top_changed.sha256 \
	    > $(abspath build)/$(1)_defs_fault.log 2>&1 || status=$$$$?; cat $(abspath build)/$(1)_defs_fault.log; \
	if [ $$$$status -ne 0 ] && [ "$$$$(grep -c ': FAILED' $(abspath build)/$(1)_defs_fault.log)" -eq 1 ] \
	    && grep -q '^$(6): FAILED' $(abspath build)/$(1)_defs_fault.log; then \
	    echo "PASS check-$(1)-defs-fault: the changed top hash alone was caught"; \
	else echo "FAIL check-$(1)-defs-fault: exit $$$$status, the changed top hash alone was not caught"; exit 1; fi

# Writes the record from the build as it stands, and the fault case from the
# record with the top hash's last digit changed. Run it only on a build of
# the released sources.
record-$(1)-defs:
	@{ echo "# Final DEFs of $(5), paths in build/"; \
	   echo "# Written by 'make record-$(1)-defs' on the build of commit $$$$(git rev-parse --short HEAD)"; \
	   cd $(abspath build) && sha256sum $($(3)); } > $$($(2)).new
	mv $$($(2)).new $$($(2))
	@mkdir -p tests/cases/$(1)_defs
	@{ echo "# $$($(2)) with the last digit of the top's hash changed, written by 'make record-$(1)-defs'"; \
	   grep -v '^#' $$($(2)) | awk '$$$$2 == "$(6)" { last = substr($$$$1, 64, 1); $$$$1 = substr($$$$1, 1, 63) (last == "0" ? "1" : "0") } { print $$$$1 "  " $$$$2 }'; } \
	   > tests/cases/$(1)_defs/top_changed.sha256
endef
$(eval $(call defs_check,base,BASE_DEFS_RECORD,BASE_DEFS,1.7,the base and the second revision,gsch_top/final/gsch_top.def))
$(eval $(call defs_check,grade,GRADE_DEFS_RECORD,GRADE_DEFS,1.7,the 1.0 GHz grade,1ghz/gsch_top/final/gsch_top.def))
$(eval $(call defs_check,shipping,SHIPPING_DEFS_RECORD,SHIPPING_DEFS,1.7,every shipping level,gsch_top-eco1/final/gsch_top.def))

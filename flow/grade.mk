# The 1.0 GHz speed grade
#
# The grade is the base design built again by the base's targets with
# GRADE=1ghz: its build folder is build/1ghz, its constraints are
# constraints/LEVEL_1ghz.MODE.sdc and its sign-off configurations
# signoff/LEVEL_1ghz.toml. A target of the base named with _1ghz after the
# level (gds-gsch_top_1ghz) or -1ghz after a check (check-clock-1ghz) runs in
# the grade.

GRADES := 1ghz

ifneq ($(GRADE),)

# Synthesis offers SLVT as well, for the cones that the shorter period makes
# critical. Layout repair and the 25% limit bound its use.
SYNTH_VTS := RVT LVT SLVT

# RTL patches that the grade's reports called for, applied to a copy of the
# frozen RTL. Without any, the grade reads rtl/ itself. A patch must also point the
# grade's design files (signoff/designs/*_1ghz.json) at the copy, which
# make rtl-1ghz writes, since sign-off reads its RTL from there.
GRADE_PATCHES := $(sort $(wildcard eco/$(GRADE)/*.patch))
ifneq ($(GRADE_PATCHES),)
RTL_DIR := $(BUILD)/rtl
GRADE_RTL_STAMP := $(BUILD)/rtl/patched.sha256

# The copy is made again whenever the RTL or a patch changes in content.
$(BUILD)/rtl/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum rtl/*.v $(GRADE_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_RTL_STAMP): $(BUILD)/rtl/inputs.sha256
	rm -f $(BUILD)/rtl/*.v $(BUILD)/rtl/*.orig
	cp rtl/*.v $(BUILD)/rtl/
	for patch in $(GRADE_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(BUILD) < $$patch || exit 1; done
	sha256sum $(BUILD)/rtl/*.v | sed 's|  $(CURDIR)/|  |' > $@
endif

rtl: $(GRADE_RTL_STAMP)
.PHONY: rtl

endif

# Entry points of the grade from the base's command line
%_1ghz: FORCE
	$(MAKE) --no-print-directory GRADE=1ghz $*

%-1ghz: FORCE
	$(MAKE) --no-print-directory GRADE=1ghz $*

# Router invocation for the layout stages (flow/layout.mk)

PNR ?= laypnr
PNR_THREADS := 6

# One router session runs at a time, whatever make's -j, so that layout
# never takes more than six threads.
PNR_LOCK ?= $(LAYOUT_BUILD)/.router.lock

# $(1) environment settings, $(2) stage script, $(3) log and, where given,
# $(4) a thread count in place of PNR_THREADS. A constraint that names no
# object only warns in the router (STA-0361 to STA-0369), so such a warning
# fails the step and removes its output. The macro is meant for rules made by
# eval, hence the doubled $$@.
define run_router
	mkdir -p $(dir $(3))
	env $(1) flock $(PNR_LOCK) /usr/bin/time -v $(PNR) -threads $(or $(4),$(PNR_THREADS)) -no_init -exit $(2) > $(3) 2>&1 || (tail -30 $(3); false)
	! grep -E 'WARNING STA-036[1-9]' $(3) || (rm -f $$@; false)
endef

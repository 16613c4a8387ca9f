# OWN CHECKS OF THE FINAL GDS
# Two of the kit's rules that sign-off's run did not report on release 1.4. Included by the top
# Makefile; keeps whatever default goal that file chose.
LAYOUT_CHECKS_SAVED_GOAL := $(.DEFAULT_GOAL)
LAYOUT_CHECK_DIR ?= build/layout_checks
LAYOUT_CHECK_THREADS ?= 4

.PHONY: antenna-gds metal-wide-space

# Antenna ratios with the metal and gates inside the macros, a diode or driver counted only on the
# layers whose metal joins it (scripts/antenna_strict.sh).
antenna-gds: $(BACK_FINAL).gds
	scripts/antenna_strict.sh $(BACK_FINAL).gds $(BACK_TOP) $(LAYOUT_CHECK_DIR)/antenna $(LAYOUT_CHECK_THREADS)

# Wide-line spacing Mn.e and Mn.f on Metal2 to Metal5 in deep mode (scripts/metal_wide_space.sh).
metal-wide-space: $(BACK_FINAL).gds
	scripts/metal_wide_space.sh $(BACK_FINAL).gds $(BACK_TOP) $(LAYOUT_CHECK_DIR)/metal $(LAYOUT_CHECK_THREADS)

.DEFAULT_GOAL := $(LAYOUT_CHECKS_SAVED_GOAL)

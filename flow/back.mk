# SCAN, CLOCK TREE, ROUTING, ECO, FINISH AND HAND-OFF VIEWS
# Included by the top Makefile; keeps whatever default goal that file chose.
BACK_SAVED_GOAL := $(.DEFAULT_GOAL)

BACK_DIR ?= build/back
BACK_PLACED ?= build/pnr/place.odb
BACK_FINAL_DIR ?= build/final
BACK_VIEWS_DIR ?= build/views
BACK_THREADS ?= 4
BACK_OPENROAD ?= openroad
BACK_TOP := shorebird_xpt
BACK_COMMON := flow/config.tcl flow/back_common.tcl flow/sram_diodes.tcl flow/extract.tcl flow/back.mk constraints/common.sdc constraints/func.sdc constraints/shift.sdc
BACK_EXPORT := BACK_DIR=$(BACK_DIR) BACK_PLACED=$(BACK_PLACED) BACK_FINAL_DIR=$(BACK_FINAL_DIR) \
	BACK_VIEWS_DIR=$(BACK_VIEWS_DIR) BACK_THREADS=$(BACK_THREADS)
BACK_FINAL := $(BACK_FINAL_DIR)/$(BACK_TOP)

# one OpenROAD session per stage, its log beside its database
define BACK_STAGE
	mkdir -p $(BACK_DIR)
	$(BACK_EXPORT) $(2) $(BACK_OPENROAD) -no_init -exit -log $(BACK_DIR)/$(1).log flow/$(3).tcl
endef

.PHONY: scan cts route eco eco2 finish views scan-flush scan-flush-broken clock-tree clock-final

scan: $(BACK_DIR)/scan.odb
cts: $(BACK_DIR)/cts.odb
route: $(BACK_DIR)/route.odb
eco: $(BACK_DIR)/eco.odb
eco2: $(BACK_DIR)/eco2.odb
finish: $(BACK_FINAL).gds
views: $(BACK_VIEWS_DIR)/$(BACK_TOP).lef

$(BACK_DIR)/scan.odb: $(BACK_DIR)/scan.inputs
	$(call BACK_STAGE,scan,,scan)
$(eval $(call content_stamp,$(BACK_DIR)/scan.inputs,flow/scan.tcl $(BACK_COMMON) $(BACK_PLACED),))

$(BACK_DIR)/cts.odb: $(BACK_DIR)/cts.inputs
	$(call BACK_STAGE,cts,,cts)
$(eval $(call content_stamp,$(BACK_DIR)/cts.inputs,flow/cts.tcl flow/clock_structure.tcl $(BACK_COMMON) $(BACK_DIR)/scan.odb,))

# Global route is its own checkpoint, to be judged before detailed routing starts.
$(BACK_DIR)/grt.odb: $(BACK_DIR)/grt.inputs
	$(call BACK_STAGE,grt,BACK_ROUTE_STAGE=global,route)
$(eval $(call content_stamp,$(BACK_DIR)/grt.inputs,flow/route.tcl $(BACK_COMMON) $(BACK_DIR)/cts.odb,))

$(BACK_DIR)/route.odb: $(BACK_DIR)/route.inputs
	$(call BACK_STAGE,route,BACK_ROUTE_STAGE=detailed,route)
$(eval $(call content_stamp,$(BACK_DIR)/route.inputs,flow/route.tcl $(BACK_COMMON) $(BACK_DIR)/grt.odb,))

$(BACK_DIR)/eco.odb: $(BACK_DIR)/eco.inputs
	$(call BACK_STAGE,eco,,eco)
$(eval $(call content_stamp,$(BACK_DIR)/eco.inputs,flow/eco.tcl flow/clock_structure.tcl $(BACK_COMMON) $(BACK_DIR)/route.odb,))

# The closing ECO: the last violations, on the extraction of the first ECO's routes.
$(BACK_DIR)/eco2.odb: $(BACK_DIR)/eco2.inputs
	$(call BACK_STAGE,eco2,,eco2)
$(eval $(call content_stamp,$(BACK_DIR)/eco2.inputs,flow/eco2.tcl $(BACK_COMMON) $(BACK_DIR)/eco.odb,))

$(BACK_FINAL).gds: $(BACK_DIR)/finish.inputs
	$(call BACK_STAGE,finish,,finish)
$(eval $(call content_stamp,$(BACK_DIR)/finish.inputs,flow/finish.tcl flow/supply_notches.tcl scripts/stream_gds.py $(BACK_COMMON) $(BACK_DIR)/eco2.odb,))

# Block views in one session; each corner's timing model and parasitics in a session of its own.
$(BACK_VIEWS_DIR)/$(BACK_TOP).lef: $(BACK_DIR)/views.inputs
	$(call BACK_STAGE,views_block,BACK_VIEW=block,views)
	$(call BACK_STAGE,views_slow,BACK_VIEW=slow,views)
	$(call BACK_STAGE,views_typ,BACK_VIEW=typ,views)
	$(call BACK_STAGE,views_fast,BACK_VIEW=fast,views)
$(eval $(call content_stamp,$(BACK_DIR)/views.inputs,flow/views.tcl $(BACK_COMMON) $(BACK_FINAL).gds,))

# Insertion delay and skew of each clock, with the SRAM clock pins' advance, the clock nets'
# fanout and the clock pins' transition, at slow, typical (where the transition limit holds)
# and fast; one session for each corner.
clock-tree: $(BACK_DIR)/cts.odb
	for corner in slow typ fast; do \
	  CLOCK_DB=$(BACK_DIR)/cts.odb CLOCK_CORNER=$$corner CLOCK_REPORT=$(BACK_DIR)/reports/clock_$$corner.txt \
	  CLOCK_THREADS=$(BACK_THREADS) $(BACK_OPENROAD) -no_init -exit -log $(BACK_DIR)/clock_$$corner.log \
	  scripts/clock_report.tcl || exit 1; \
	done

# The same on the final database, with each corner's extracted parasitics from the views.
clock-final: $(BACK_VIEWS_DIR)/$(BACK_TOP).lef
	for corner in slow typ fast; do \
	  CLOCK_DB=$(BACK_FINAL).odb CLOCK_CORNER=$$corner CLOCK_SPEF=$(BACK_VIEWS_DIR)/$(BACK_TOP)_$$corner.spef \
	  CLOCK_REPORT=$(BACK_DIR)/reports/clock_final_$$corner.txt CLOCK_THREADS=$(BACK_THREADS) \
	  $(BACK_OPENROAD) -no_init -exit -log $(BACK_DIR)/clock_final_$$corner.log scripts/clock_report.tcl || exit 1; \
	done

# Scan flush of the final netlist, and the same on a copy with one flop's scan enable tied low,
# which must fail.
scan-flush: $(BACK_VIEWS_DIR)/$(BACK_TOP).lef
	SCAN_FLUSH_DIR=$(BACK_DIR)/scan_flush tests/own/scan_flush/run.sh $(BACK_VIEWS_DIR)/$(BACK_TOP).v

scan-flush-broken: $(BACK_VIEWS_DIR)/$(BACK_TOP).lef
	if SCAN_FLUSH_DIR=$(BACK_DIR)/scan_flush_broken tests/own/scan_flush/run.sh $(BACK_VIEWS_DIR)/$(BACK_TOP).v --break; then \
	  echo "scan-flush-broken: the flush passed a broken chain"; exit 1; fi

# Memory BIST of a gate-level netlist in Icarus with the kit's SRAM and standard-cell models
# (tests/own/bist_kit), and the same with the stuck-at cell of tests/cases/bist_kit_stuck.txt, which must fail
# with BIST_FAIL naming that bank alone. NETLIST=FILE picks the netlist; the final netlist is the default.
BIST_KIT_NETLIST = $(or $(NETLIST),$(BACK_VIEWS_DIR)/$(BACK_TOP).v)
BIST_KIT_DIR ?= $(BACK_DIR)/bist_kit
BIST_KIT_FAULT := tests/cases/bist_kit_stuck.txt

.PHONY: bist-kit bist-kit-fault

bist-kit:
	BIST_KIT_DIR=$(BIST_KIT_DIR) tests/own/bist_kit/run.sh $(BIST_KIT_NETLIST)

bist-kit-fault:
	@mkdir -p $(BIST_KIT_DIR)
	@if BIST_KIT_DIR=$(BIST_KIT_DIR) tests/own/bist_kit/run.sh $(BIST_KIT_NETLIST) --fault $(BIST_KIT_FAULT) \
	  > $(BIST_KIT_DIR)/fault.txt 2>&1; then \
	  cat $(BIST_KIT_DIR)/fault.txt; echo "bist-kit-fault: the check passed a stuck-at cell"; exit 1; fi; \
	cat $(BIST_KIT_DIR)/fault.txt; \
	bank=$$(awk '$$1 == "stuck" {print $$2}' $(BIST_KIT_FAULT)); \
	if ! tail -n 1 $(BIST_KIT_DIR)/fault.txt | grep -qx "FAIL: BIST_FAIL names bank $$bank"; then \
	  echo "bist-kit-fault: the check did not name bank $$bank alone"; exit 1; fi; \
	echo "bist-kit-fault: the check fails and names bank $$bank, as expected"

.DEFAULT_GOAL := $(BACK_SAVED_GOAL)

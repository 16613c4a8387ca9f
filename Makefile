# Shorebird-XPT build. Every result is rebuilt from the committed files.

SHELL := /bin/bash
CONFIG := signoff/shorebird_xpt.toml
OUT := build/out

.PHONY: all ci check-lock check-bench check-mutants check-coverage signoff signoff-record clean

all: place

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates. Each stage's output depends
# on a stamp file beside it that lists the checksums of its inputs, and the settings text given; the
# stamp is rewritten only when that list changes. $(call content_stamp,STAMP,FILES,TEXT) makes its rule.
.PHONY: FORCE
FORCE:
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@{ echo 'settings: $(3)'; sha256sum $(2); } > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi
endef

include $(sort $(wildcard flow/*.mk))
include $(wildcard tb/bench.mk)

# THREAD COUNTS
# A stage's result can depend on its thread count, so each is pinned: the routing, first ECO and
# closing ECO stages run at 12 threads and the finish at 8, as the signed-off layout of
# runs/closure_eco2.rst was made; the other stages at BACK_THREADS (4). The later assignment in
# BACK_EXPORT wins.
$(BACK_DIR)/route.odb $(BACK_DIR)/eco.odb $(BACK_DIR)/eco2.odb: private BACK_EXPORT += BACK_THREADS=12
$(BACK_FINAL).gds: private BACK_EXPORT += BACK_THREADS=8

# SIGN-OFF CHECKS
check-lock:
	signoff lock

check-bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(OUT)/bench

check-mutants:
	signoff run $(CONFIG) --only design,bench,mutants --out $(OUT)/mutants

check-coverage:
	signoff run $(CONFIG) --only design,bench,coverage --out $(OUT)/coverage

# Every stage to the GDS and the views, then signoff's run beside the own checks of the final layout:
# floorplan targets and region table, clock latency and skew, scan flush (and its broken copy, which must
# fail), the drop analysis's feed points, the memory BIST of the final netlist with the kit's SRAM model
# (and its stuck-at cell, which must fail), the hand-off views (LEF keep-out, resolved SDC, Liberty
# against flat timing, and a moved arc, which must fail), and two of the kit's rules that sign-off's run
# did not report on release 1.4: wide-line spacing on Metal2 to Metal5 and antenna ratios with the macros' own metal and
# gates (flow/layout_checks.mk). The current-density check and the drop maps read signoff's drop
# analysis, so they run after signoff's run ends. Every check runs even when one
# before it fails. By default signoff's run applies the release bars; signoff refuses --record together
# with --release, so the figures of runs/signoff.csv come from a plain run with --record of their own
# (signoff-record). Its log is $(OUT)/signoff.log.
SIGNOFF_FLAGS ?= --release
SIGNOFF_CORES ?= 10
SIGNOFF_OWN_CHECKS := final-check clock-final scan-flush scan-flush-broken \
  power-sources-check bist-kit bist-kit-fault views-check metal-wide-space antenna-gds
SIGNOFF_DROP_CHECKS := em-check ir-maps
signoff: $(BACK_FINAL).gds $(BACK_VIEWS_DIR)/$(BACK_TOP).lef
	@mkdir -p $(OUT)
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(OUT)/signoff > $(OUT)/signoff.log 2>&1 & run=$$!; \
	$(MAKE) -k $(SIGNOFF_OWN_CHECKS) || status=1; \
	wait $$run || status=1; \
	$(MAKE) -k $(SIGNOFF_DROP_CHECKS) || status=1; \
	tail -n 80 $(OUT)/signoff.log; \
	exit $$status

# signoff's figures of the final layout written to runs/signoff.csv, in a plain run of their own.
signoff-record: $(BACK_FINAL).gds $(BACK_VIEWS_DIR)/$(BACK_TOP).lef
	@mkdir -p $(OUT)
	signoff run $(CONFIG) --record -j $(SIGNOFF_CORES) --out $(OUT)/signoff_record > $(OUT)/signoff_record.log 2>&1; \
	status=$$?; tail -n 80 $(OUT)/signoff_record.log; exit $$status

# CONTINUOUS INTEGRATION
ci:
	bash .ci/run

clean:
	rm -rf build/*

# FLOW THROUGH GLOBAL PLACEMENT (CI)
# The floorplan checks read the grid database, whose cells are not placed yet, so the
# keep-out and utilization are judged as the floorplan made them; the moved-pin case shows
# the check failing once. The early checks read the global placement.
.PHONY: place-global place-global-check

place-global: grid
	PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_STOP=global \
	  $(PNR_OPENROAD) -no_init -exit -log $(PNR_DIR)/place_global.log flow/place.tcl

place-global-check:
	$(PNR_OPENROAD) -python -exit scripts/check_floorplan.py $(PNR_DIR)/grid.odb --growth $(PNR_CHECK_GROWTH) \
	  --utilization $(PNR_CHECK_UTILIZATION)
	PNR_MOVE_IN=$(PNR_DIR)/grid.odb PNR_MOVE_OUT=$(PNR_DIR)/moved_pin.odb $(PNR_OPENROAD) -no_init -exit scripts/move_pin.tcl
	if $(PNR_OPENROAD) -python -exit scripts/check_floorplan.py $(PNR_DIR)/moved_pin.odb > $(PNR_DIR)/moved_pin.txt; then \
	  echo "place-global-check: the check passed a moved pin"; exit 1; fi
	grep -q "FAIL pins: .*rx_data\[0\]" $(PNR_DIR)/moved_pin.txt
	signoff run $(CONFIG) -j 4 --early $(PNR_DIR)/place_global.odb --out build/out_pnr/early_global

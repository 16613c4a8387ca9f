# FLOORPLAN, GRID, PLACEMENT AND PIN-ACCESS TRIAL
# Included by the top Makefile; keeps whatever default goal that file chose.
PNR_SAVED_GOAL := $(.DEFAULT_GOAL)

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/shorebird_xpt.v
PNR_SDC ?= constraints/func.sdc
PNR_OPENROAD ?= openroad
PNR_PYTHON ?= python3
PNR_CONFIG := signoff/shorebird_xpt.toml
PNR_EARLY_OUT ?= build/out_pnr/early
# static drop limit at the assumed power, in percent of the supply (the locked limits' ir_drop_pct)
PNR_IR_LIMIT := 1.6
PNR_EXPORT := PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC)
PNR_COMMON := flow/config.tcl
# routed over synthesized standard-cell area, as flow/config.tcl sets it for the outline
PNR_CELL_GROWTH := $(shell sed -n 's/^set cell_growth //p' flow/config.tcl)
# The floorplan checks before placement judge the synthesized cells' area times the growth from the synthesized
# netlist to the routed layout against the specification's 52 to 54% after routing. The outline is fixed, so
# config.tcl's cell_growth sizes nothing; the checks take the growth measured on release 1.3, routed standard-cell
# area over synthesized standard-cell area: 3,139,513 um2 over 2,619,634 um2 (runs/release_1_3.rst).
PNR_CHECK_GROWTH := 1.198
PNR_CHECK_UTILIZATION := 52.0 54.0

# one OpenROAD session per stage, its log beside its database
define PNR_STAGE
	mkdir -p $(PNR_DIR)
	$(PNR_EXPORT) $(PNR_OPENROAD) -no_init -exit -log $(PNR_DIR)/$(1).log flow/$(1).tcl
endef

.PHONY: floorplan grid place pin-trial place-check place-timing final-check

floorplan: $(PNR_DIR)/floorplan.odb
grid: $(PNR_DIR)/grid.odb
place: $(PNR_DIR)/place.odb
pin-trial: $(PNR_DIR)/pin_trial.odb

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.inputs
	$(call PNR_STAGE,floorplan)
$(eval $(call content_stamp,$(PNR_DIR)/floorplan.inputs,flow/floorplan.tcl $(PNR_COMMON) $(PNR_NETLIST),$(PNR_SDC)))

$(PNR_DIR)/grid.odb: $(PNR_DIR)/grid.inputs
	$(call PNR_STAGE,grid)
$(eval $(call content_stamp,$(PNR_DIR)/grid.inputs,flow/grid.tcl flow/supply_notches.tcl $(PNR_COMMON) $(PNR_DIR)/floorplan.odb,))

$(PNR_DIR)/place.odb: $(PNR_DIR)/place.inputs
	$(call PNR_STAGE,place)
	$(PNR_PYTHON) scripts/place_picture.py $(PNR_DIR)/reports/regions.tsv $(PNR_DIR)/reports/place.png
	$(PNR_PYTHON) scripts/congestion_map.py $(PNR_DIR)/reports/congestion.rpt $(PNR_DIR)/reports/regions.tsv \
	  $(PNR_DIR)/reports/congestion.png > $(PNR_DIR)/reports/congestion.txt
	$(PNR_PYTHON) scripts/region_table.py $(PNR_DIR)/reports/regions.tsv --rst $(PNR_DIR)/reports/regions.rst \
	  || echo "place: a region is over its density limit; see $(PNR_DIR)/reports/regions.rst"
$(eval $(call content_stamp,$(PNR_DIR)/place.inputs,flow/place.tcl $(PNR_COMMON) $(PNR_DIR)/grid.odb $(wildcard $(PNR_SDC)),))

# setup at the slow corner on the placement, in the func and bist modes, one session each
place-timing: $(PNR_DIR)/place.odb flow/place_timing.tcl
	for mode in func bist; do \
	  $(PNR_EXPORT) PNR_MODE=$$mode $(PNR_OPENROAD) -no_init -exit -log $(PNR_DIR)/place_timing_$$mode.log \
	    flow/place_timing.tcl || exit 1; \
	done

$(PNR_DIR)/pin_trial.odb: $(PNR_DIR)/pin_trial.inputs
	$(call PNR_STAGE,pin_trial)
	$(PNR_OPENROAD) -python -exit scripts/pin_access.py $@ --drc $(PNR_DIR)/reports/pin_trial_drc.rpt \
	  --report $(PNR_DIR)/reports/pin_access.txt
$(eval $(call content_stamp,$(PNR_DIR)/pin_trial.inputs,flow/pin_trial.tcl $(PNR_COMMON) $(PNR_DIR)/place.odb,))

# Floorplan checks on the grid (utilization with the measured growth) and placed databases, seen to fail on a moved pin, the region table, the
# placed drop, then signoff's early checks of the constraints. Every step runs; the target fails if any failed.
place-check: $(PNR_DIR)/place.odb
	failed=""; \
	$(PNR_OPENROAD) -python -exit scripts/check_floorplan.py $(PNR_DIR)/grid.odb --growth $(PNR_CHECK_GROWTH) \
	  --utilization $(PNR_CHECK_UTILIZATION) \
	  || failed="$$failed floorplan"; \
	$(PNR_OPENROAD) -python -exit scripts/check_floorplan.py $(PNR_DIR)/place.odb || failed="$$failed placed"; \
	PNR_MOVE_IN=$(PNR_DIR)/place.odb PNR_MOVE_OUT=$(PNR_DIR)/moved_pin.odb \
	  $(PNR_OPENROAD) -no_init -exit scripts/move_pin.tcl || failed="$$failed moved-pin-input"; \
	if $(PNR_OPENROAD) -python -exit scripts/check_floorplan.py $(PNR_DIR)/moved_pin.odb > $(PNR_DIR)/moved_pin.txt; then \
	  failed="$$failed moved-pin-passed"; fi; \
	grep -q "FAIL pins: .*rx_data\[0\]" $(PNR_DIR)/moved_pin.txt || failed="$$failed moved-pin-unseen"; \
	$(PNR_PYTHON) scripts/region_table.py $(PNR_DIR)/reports/regions.tsv || failed="$$failed regions"; \
	awk -v limit=$(PNR_IR_LIMIT) '$$1 == "drop" { seen++; print; if ($$5 > limit) bad++ } \
	  END { exit (seen != 2 || bad) }' $(PNR_DIR)/reports/place.txt || failed="$$failed drop"; \
	signoff run $(PNR_CONFIG) -j 4 --early $(PNR_DIR)/place.odb --out $(PNR_EARLY_OUT) || failed="$$failed early"; \
	if [ -n "$$failed" ]; then echo "place-check: failed:$$failed"; exit 1; fi

# Floorplan checks and region table on the routed database. The outline is fixed (flow/config.tcl);
# the tree, repair and hold buffers add to the cells, so the final utilization is measured here and
# held to 52 to 54% around the plan's 53%. The region densities after routing are reported beside
# the placement's and not judged: the plan's 60% holds before the clock tree, where the place stage
# judges it. Every step runs; the target fails if any failed.
PNR_FINAL_DB ?= build/final/shorebird_xpt.odb
PNR_FINAL_UTILIZATION := 52.0 54.0
final-check: $(PNR_FINAL_DB)
	mkdir -p $(PNR_DIR)/final
	failed=""; \
	$(PNR_OPENROAD) -python -exit scripts/check_floorplan.py $(PNR_FINAL_DB) --utilization $(PNR_FINAL_UTILIZATION) \
	  | tee $(PNR_DIR)/final/floorplan.txt; [ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed floorplan"; \
	REGIONS_DB=$(PNR_FINAL_DB) REGIONS_PLACED=$(PNR_DIR)/reports/regions.tsv REGIONS_OUT=$(PNR_DIR)/final/regions.tsv \
	  $(PNR_OPENROAD) -no_init -exit scripts/final_regions.tcl || failed="$$failed region-dump"; \
	$(PNR_PYTHON) scripts/region_table.py $(PNR_DIR)/final/regions.tsv --report-only --rst $(PNR_DIR)/final/regions.rst \
	  || failed="$$failed regions"; \
	if [ -n "$$failed" ]; then echo "final-check: failed:$$failed"; exit 1; fi

.DEFAULT_GOAL := $(PNR_SAVED_GOAL)

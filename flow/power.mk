# POWER, DROP AND CLOCK CHECKS
# Included by the top Makefile; keeps whatever default goal that file chose.
POWER_SAVED_GOAL := $(.DEFAULT_GOAL)

POWER_PYTHON ?= python3
POWER_DIR ?= build/power
POWER_THREADS ?= 2
POWER_SIGNOFF ?= build/out/signoff
POWER_DB ?= build/final/shorebird_xpt.odb
POWER_GRID_DB ?= build/pnr/grid.odb
POWER_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
POWER_CASES := tests/cases/em
POWER_EM := $(POWER_PYTHON) scripts/em_check.py --tech-lef $(POWER_TECH_LEF) --threads $(POWER_THREADS)

# Clock tree database. Parasitics come from POWER_CLOCK_SPEF, in which % stands for the
# corner (slow, fast), or else from the placement.
POWER_CLOCK_DB ?= $(POWER_DB)
POWER_CLOCK_SDC ?= constraints/func.sdc
POWER_CLOCK_SPEF ?=

.PHONY: em-check em-check-cases ir-maps power-sources power-sources-check clock-report

# straps and vias of both rails at 1.25 times the workload's power, from sign-off's drop analysis
em-check:
	mkdir -p $(POWER_DIR)/em
	$(POWER_EM) --db $(POWER_DB) --ir $(POWER_SIGNOFF)/ir --report $(POWER_SIGNOFF)/report.json \
		--work $(POWER_DIR)/em | tee $(POWER_DIR)/em/em_check.txt; exit $${PIPESTATUS[0]}

# The check must pass within the limit and fail over it, on a missing file, an unparsed line
# and a layer without a limit.
em-check-cases:
	mkdir -p $(POWER_DIR)/cases/missing
	sed '/^LAYER Metal5$$/,/^END Metal5$$/{/DCCURRENTDENSITY/d}' $(POWER_TECH_LEF) > $(POWER_DIR)/cases/no_limit.lef
	$(POWER_EM) --db $(POWER_CASES)/straps.def --ir $(POWER_CASES)/within --report $(POWER_CASES)/report.json \
		--work $(POWER_DIR)/cases/within
	$(POWER_EM) --db $(POWER_CASES)/straps.def --ir $(POWER_CASES)/over --report $(POWER_CASES)/report.json \
		--work $(POWER_DIR)/cases/over; test $$? -eq 1
	$(POWER_EM) --db $(POWER_CASES)/straps.def --ir $(POWER_CASES)/unparsed --report $(POWER_CASES)/report.json \
		--work $(POWER_DIR)/cases/unparsed; test $$? -eq 2
	$(POWER_EM) --db $(POWER_CASES)/straps.def --ir $(POWER_DIR)/cases/missing --report $(POWER_CASES)/report.json \
		--work $(POWER_DIR)/cases/missing; test $$? -eq 2
	$(POWER_EM) --db $(POWER_CASES)/straps.def --ir $(POWER_CASES)/within --report $(POWER_CASES)/report.json \
		--tech-lef $(POWER_DIR)/cases/no_limit.lef --work $(POWER_DIR)/cases/no_limit; test $$? -eq 2

# maps of the static drop of both rails, from sign-off's drop analysis, over the placement's layout
POWER_LAYOUT ?= build/pnr/reports/regions.tsv
ir-maps:
	mkdir -p $(POWER_DIR)
	$(POWER_PYTHON) scripts/ir_map.py $(POWER_SIGNOFF)/ir/VDD.voltage.csv $(POWER_LAYOUT) $(POWER_DIR)/ir_VDD.png \
		| tee $(POWER_DIR)/ir_maps.txt; test $${PIPESTATUS[0]} -eq 0
	$(POWER_PYTHON) scripts/ir_map.py $(POWER_SIGNOFF)/ir/VSS.voltage.csv $(POWER_LAYOUT) $(POWER_DIR)/ir_VSS.png --ground \
		| tee -a $(POWER_DIR)/ir_maps.txt; test $${PIPESTATUS[0]} -eq 0

# drop-analysis feed points at the ten taps of the grid database
power-sources:
	$(POWER_PYTHON) scripts/power_sources.py --db $(POWER_GRID_DB) --write signoff/power.toml.proposed

power-sources-check:
	$(POWER_PYTHON) scripts/power_sources.py --db $(POWER_DB) --check signoff/shorebird_xpt.toml

# insertion delay and skew of each clock, at the slow and the fast corner
clock-report:
	mkdir -p $(POWER_DIR)/clock
	$(POWER_PYTHON) scripts/clock_report.py --db $(POWER_CLOCK_DB) --sdc $(POWER_CLOCK_SDC) \
		--spef "$(POWER_CLOCK_SPEF)" --threads $(POWER_THREADS) --work $(POWER_DIR)/clock \
		| tee $(POWER_DIR)/clock/clock_report.txt; exit $${PIPESTATUS[0]}

.DEFAULT_GOAL := $(POWER_SAVED_GOAL)

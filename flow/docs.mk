# GENERATED TABLES OF THE DOCUMENTS
# Included by the top Makefile; keeps whatever default goal that file chose. Each table is
# committed with its generator and rebuilt on demand from the build's results, which it only
# reads: the targets do not rebuild the stages.
DOCS_SAVED_GOAL := $(.DEFAULT_GOAL)

DOCS_PYTHON ?= python3
DOCS_OPENROAD ?= openroad
DOCS_STA ?= sta
DOCS_DIR ?= build/docs
DOCS_PLACED ?= build/pnr/place.odb
DOCS_NETLIST ?= build/synth/shorebird_xpt.v
DOCS_STAT ?= build/synth/stat.txt
DOCS_FINAL_DEF ?= build/final/shorebird_xpt.def
DOCS_REPORTS ?= build/back/reports
DOCS_CHAINS ?= $(DOCS_REPORTS)/scan_chains.tsv
DOCS_EXCEPTIONS ?= doc/exceptions_table.rst
DOCS_CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
DOCS_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
DOCS_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: doc-tables pin-table exceptions-table cell-sources

doc-tables: pin-table exceptions-table cell-sources

# pins of the placed database, by way of a DEF, and the scan chains' ports
pin-table:
	mkdir -p $(DOCS_DIR)
	DEF_DB=$(DOCS_PLACED) DEF_OUT=$(DOCS_DIR)/place.def \
	  $(DOCS_OPENROAD) -no_init -threads 1 -exit -log $(DOCS_DIR)/place_def.log scripts/write_def.tcl
	$(DOCS_PYTHON) scripts/pin_table.py $(DOCS_DIR)/place.def --label $(DOCS_PLACED) \
	  --scan-chains $(DOCS_CHAINS) --chains-out doc/scan_chain_table.rst --out doc/pin_table.rst

# endpoints of each timing exception in each mode, on the synthesized netlist
exceptions-table:
	mkdir -p $(DOCS_DIR)
	$(DOCS_PYTHON) scripts/exceptions_table.py --sdc-dir constraints --netlist $(DOCS_NETLIST) \
	  $(foreach lib,$(DOCS_LIBERTY),--liberty $(lib)) --sta $(DOCS_STA) --work $(DOCS_DIR) \
	  --out $(DOCS_EXCEPTIONS)

# sources of the placed cells of the final database
cell-sources:
	$(DOCS_PYTHON) scripts/cell_sources.py --def $(DOCS_FINAL_DEF) --netlist $(DOCS_NETLIST) --stat $(DOCS_STAT) \
	  --reports $(DOCS_REPORTS) --lef $(DOCS_CELL_LEF) --lef $(DOCS_SRAM_LEF) --label $(DOCS_FINAL_DEF) \
	  --out doc/cell_sources.rst

.DEFAULT_GOAL := $(DOCS_SAVED_GOAL)

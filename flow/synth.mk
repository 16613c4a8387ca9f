# SYNTHESIS
# Included by the top Makefile; keeps whatever default goal that file chose.
SYNTH_SAVED_GOAL := $(.DEFAULT_GOAL)

SYNTH_PYTHON ?= python3
SYNTH_DESIGN := design.json
SYNTH_TOP := $(shell $(SYNTH_PYTHON) -c "import json; print(json.load(open('$(SYNTH_DESIGN)'))['top'])")
SYNTH_FILES := $(shell $(SYNTH_PYTHON) -c "import json; print(' '.join(json.load(open('$(SYNTH_DESIGN)'))['files']))")
SYNTH_PERIOD_PS := $(shell $(SYNTH_PYTHON) -c "import json; print(round(1000 * json.load(open('$(SYNTH_DESIGN)'))['clocks'][0]['period_ns']))")
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_DEPTHS := 3 4 5
SYNTH_THREADS := 4
SYNTH_CONFIG := signoff/$(SYNTH_TOP).toml
SYNTH_EARLY_OUT ?= build/out_synth/early

# RAB_DEPTH stays at the RTL's default unless SYNTH_RAB_DEPTH is given.
SYNTH_RAB_DEPTH ?=

SYNTH_INPUTS := flow/synth.tcl $(SYNTH_DESIGN) $(SYNTH_FILES)

define SYNTH_RUN
	mkdir -p $(1)
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_FILES="$(SYNTH_FILES)" SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	SYNTH_RAB_DEPTH=$(2) SYNTH_OUT=$(1) \
	yosys -q -l $(1)/synth.log -c flow/synth.tcl
endef

.PHONY: synth cell-count cell-count-depths early

synth: $(SYNTH_NETLIST)

# design.json is read for the top, the files and the period, which the stamp's settings text holds; the
# bench's entries in it do not touch synthesis.
$(SYNTH_NETLIST): $(SYNTH_NETLIST).inputs
	$(call SYNTH_RUN,$(SYNTH_DIR),$(SYNTH_RAB_DEPTH))
$(eval $(call content_stamp,$(SYNTH_NETLIST).inputs,flow/synth.tcl $(SYNTH_FILES),$(SYNTH_TOP) $(SYNTH_PERIOD_PS) $(SYNTH_RAB_DEPTH)))

# read-ahead depths 3 to 5, for the size table
$(SYNTH_DIR)/depth_%/$(SYNTH_TOP).v: $(SYNTH_INPUTS)
	$(call SYNTH_RUN,$(SYNTH_DIR)/depth_$*,$*)

cell-count: $(SYNTH_NETLIST)
	$(SYNTH_PYTHON) scripts/cell_count.py $(SYNTH_NETLIST)

cell-count-depths: $(foreach depth,$(SYNTH_DEPTHS),$(SYNTH_DIR)/depth_$(depth)/$(SYNTH_TOP).v)
	$(SYNTH_PYTHON) scripts/cell_count.py --rst $(foreach depth,$(SYNTH_DEPTHS),$(depth)=$(SYNTH_DIR)/depth_$(depth)/$(SYNTH_TOP).v)

# constraints of every mode against the limits, on the synthesized netlist
early: $(SYNTH_NETLIST)
	signoff run $(SYNTH_CONFIG) -j $(SYNTH_THREADS) --early $(SYNTH_NETLIST) --out $(SYNTH_EARLY_OUT)

.DEFAULT_GOAL := $(SYNTH_SAVED_GOAL)

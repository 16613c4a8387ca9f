# HAND-OFF VIEWS: LIBERTY MODELS, RESOLVED SDC, COMMITTED COPIES AND THE VIEWS' OWN CHECKS
# Included by the top Makefile beside flow/back.mk, whose views target writes the LEF, netlist, SPEF and
# each corner's tool model with its setup and hold figures (build/back/liberty); these rules are kept
# apart from flow/back.mk so that the back-end stages' stamps, which hold flow/back.mk, do not change
# with them.
#   shorebird_xpt_CORNER.lib  the corner's timing model: the tool's, with its setup and hold replaced by
#                             the figures with the SDC's derates (scripts/liberty_merge_checks.py)
#   shorebird_xpt_MODE.sdc    resolved SDC of func, shift, bist, each mode in a session of its own, with
#                             the three corners' parasitics of the views
VIEWS_SAVED_GOAL := $(.DEFAULT_GOAL)
VIEWS_MODES := func shift bist
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(BACK_VIEWS_DIR)/$(BACK_TOP)_$(mode).sdc)
VIEWS_CORNERS := slow typ fast
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(BACK_VIEWS_DIR)/$(BACK_TOP)_$(corner).lib)
VIEWS_MODEL_DIR := $(BACK_DIR)/liberty
VIEWS_TOLERANCE := --tolerance-ps 1

.PHONY: views-liberty views-sdc
views: views-liberty views-sdc

# The merge first holds the figures without derates to the tool's arcs, within the views' tolerance.
views-liberty: $(VIEWS_LIBERTY)
$(VIEWS_LIBERTY): $(BACK_VIEWS_DIR)/$(BACK_TOP)_%.lib: $(BACK_DIR)/views_liberty.inputs $(BACK_VIEWS_DIR)/$(BACK_TOP).lef
	python3 scripts/liberty_merge_checks.py $(VIEWS_MODEL_DIR)/$(BACK_TOP)_$*_tool.lib \
	  $(VIEWS_MODEL_DIR)/$(BACK_TOP)_$*_checks.txt $@ $(VIEWS_TOLERANCE) | tee $(VIEWS_MODEL_DIR)/merge_$*.txt; \
	  exit $${PIPESTATUS[0]}
$(eval $(call content_stamp,$(BACK_DIR)/views_liberty.inputs,flow/views.mk scripts/liberty_merge_checks.py,))

views-sdc: $(BACK_VIEWS_DIR)/$(BACK_TOP)_func.sdc
$(BACK_VIEWS_DIR)/$(BACK_TOP)_func.sdc: $(BACK_DIR)/views_sdc.inputs $(BACK_VIEWS_DIR)/$(BACK_TOP).lef
	$(call BACK_STAGE,views_sdc_func,BACK_VIEW=sdc BACK_MODE=func,views)
	$(call BACK_STAGE,views_sdc_shift,BACK_VIEW=sdc BACK_MODE=shift,views)
	$(call BACK_STAGE,views_sdc_bist,BACK_VIEW=sdc BACK_MODE=bist,views)
$(eval $(call content_stamp,$(BACK_DIR)/views_sdc.inputs,flow/views.tcl flow/views.mk scripts/lef_cut_keepout.py $(BACK_COMMON) constraints/bist.sdc $(BACK_FINAL).gds,))

# COMMITTED VIEWS
# The LEF, the three Liberty models and the three resolved SDC files, copied into views/ to be
# committed. signoff's [[rebuilt]] entries hold each committed file equal to the one built.
VIEWS_COMMIT_DIR := views
VIEWS_COMMITTED := $(BACK_VIEWS_DIR)/$(BACK_TOP).lef $(VIEWS_LIBERTY) $(VIEWS_SDC)

.PHONY: views-commit
views-commit: $(BACK_VIEWS_DIR)/$(BACK_TOP).lef $(VIEWS_LIBERTY) $(BACK_VIEWS_DIR)/$(BACK_TOP)_func.sdc
	mkdir -p $(VIEWS_COMMIT_DIR)
	cp $(VIEWS_COMMITTED) $(VIEWS_COMMIT_DIR)/

# The rebuilt check of signoff's run compares the committed views with the built ones, so make
# signoff builds them first.
signoff: $(VIEWS_LIBERTY) $(BACK_VIEWS_DIR)/$(BACK_TOP)_func.sdc

# OWN CHECKS OF THE VIEWS
# LEF: no obstruction or pin shape in the keep-out of the floorplan's report, obstructions over
# the rest of the block on every keep-out layer of flow/config.tcl, pins on the edges, and five
# TopMetal2 taps for each rail (three north and two south, flow/config.tcl). SDC: no file
# sourced, the budgets' clock arrivals stated. Liberty: each corner's model against flat timing
# of the final database at that corner, one session a corner, for up to four inputs and four
# outputs on each edge, within 1 ps: setup and hold against flat timing with the SDC's derates
# and clock-to-output against flat timing without (what the model holds), and every figure as a
# top level reads the model with the same derates (on its clock-to-output, none on its checks)
# against flat timing with them.
VIEWS_CHECK_DIR ?= $(BACK_DIR)/views_check
VIEWS_KEEPOUT ?= build/pnr/reports/floorplan.txt
VIEWS_LAYERS := $(shell sed -n 's/^set keepout_layers {\(.*\)}/\1/p' flow/config.tcl | tr ' ' ,)
VIEWS_LIBERTY_CHECK = python3 scripts/check_liberty_model.py $(1) $(VIEWS_CHECK_DIR)/flat_$(2).txt $(VIEWS_TOLERANCE) \
  --derated-checks

.PHONY: views-check views-check-lef views-check-sdc views-check-liberty views-check-broken

views-check: $(BACK_VIEWS_DIR)/$(BACK_TOP).lef $(BACK_VIEWS_DIR)/$(BACK_TOP)_func.sdc $(VIEWS_LIBERTY)
	status=0; \
	$(MAKE) -k -o $< views-check-lef views-check-sdc views-check-liberty || status=1; \
	$(MAKE) -o $< views-check-broken || status=1; \
	exit $$status

views-check-lef:
	mkdir -p $(VIEWS_CHECK_DIR)
	python3 scripts/check_lef_keepout.py $(BACK_VIEWS_DIR)/$(BACK_TOP).lef $(VIEWS_KEEPOUT) --layers $(VIEWS_LAYERS) \
	  --supply VDD:POWER:5:TopMetal2 --supply VSS:GROUND:5:TopMetal2 | tee $(VIEWS_CHECK_DIR)/lef.txt; \
	  exit $${PIPESTATUS[0]}

views-check-sdc:
	mkdir -p $(VIEWS_CHECK_DIR)
	python3 scripts/check_sdc_views.py $(foreach mode,$(VIEWS_MODES),$(BACK_VIEWS_DIR)/$(BACK_TOP)_$(mode).sdc) \
	  --corners $(shell echo $(VIEWS_CORNERS) | tr ' ' ,) | tee $(VIEWS_CHECK_DIR)/sdc.txt; exit $${PIPESTATUS[0]}

views-check-liberty:
	mkdir -p $(VIEWS_CHECK_DIR)
	status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  LIBERTY_CORNER=$$corner LIBERTY_DB=$(BACK_FINAL).odb LIBERTY_SPEF=$(BACK_VIEWS_DIR)/$(BACK_TOP)_$$corner.spef \
	    LIBERTY_FLAT=$(VIEWS_CHECK_DIR)/flat_$$corner.txt LIBERTY_THREADS=2 \
	    $(BACK_OPENROAD) -no_init -exit -log $(VIEWS_CHECK_DIR)/flat_$$corner.log scripts/liberty_flat.tcl \
	    > /dev/null || { echo "views-check-liberty: flat timing at $$corner failed"; status=1; continue; }; \
	  $(call VIEWS_LIBERTY_CHECK,$(BACK_VIEWS_DIR)/$(BACK_TOP)_$$corner.lib,$$corner) \
	    | tee $(VIEWS_CHECK_DIR)/liberty_$$corner.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	exit $$status

# The slow model with one measured arc moved by 50 ps must fail the Liberty check.
views-check-broken:
	python3 tests/own/liberty_model/move_arc.py $(BACK_VIEWS_DIR)/$(BACK_TOP)_slow.lib $(VIEWS_CHECK_DIR)/flat_slow.txt \
	  0.05 $(VIEWS_CHECK_DIR)/moved_arc_slow.lib > $(VIEWS_CHECK_DIR)/moved_arc.txt
	cat $(VIEWS_CHECK_DIR)/moved_arc.txt
	if $(call VIEWS_LIBERTY_CHECK,$(VIEWS_CHECK_DIR)/moved_arc_slow.lib,slow) > $(VIEWS_CHECK_DIR)/liberty_moved_arc.txt; then \
	  echo "views-check-broken: the Liberty check passed a moved arc"; exit 1; fi
	grep -F "FAIL $$(cut -d' ' -f1-4 $(VIEWS_CHECK_DIR)/moved_arc.txt) (model)" $(VIEWS_CHECK_DIR)/liberty_moved_arc.txt

.DEFAULT_GOAL := $(VIEWS_SAVED_GOAL)

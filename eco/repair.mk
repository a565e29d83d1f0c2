# PIN REPAIR
# Each shipped revision's final layout is its routed layout after eco/pin_repair.tcl, a metal-only change that
# routes again from M2 every net whose own M1 wire crosses one of its cell pins. The layout before the repair
# stays a stage of its own: the base's final stage, the ECO's rounds and the grade's swap write it as before.
REPAIR_THREADS ?= $(THREADS)
REPAIR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(REPAIR_THREADS)
REPAIR_SCRIPTS := flow/setup.tcl eco/timing.tcl eco/held_route.tcl eco/pin_repair.tcl scripts/slvt_views.tcl \
    views/fakeregfile_64x64.lib

include tools/repair.mk

$(eval $(call repair_stage,$(RESULTS),$(FLOW_DIR)/repair,$(FUNC_SDC),$(SHIFT_SDC),))
$(eval $(call repair_stage,$(ECO_RESULTS),$(ECO_DIR)/repair,$(ECO_DIR)/func.sdc,$(ECO_DIR)/shift.sdc,))
$(eval $(call repair_stage,$(GRADE_RESULTS),$(GRADE_DIR)/repair,$(GRADE_DIR)/func.sdc,$(GRADE_DIR)/shift.sdc,SLVT_VIEWS=1))

.PHONY: eco-repair grade-repair
eco-repair: $(ECO_FINAL)/final.odb
grade-repair: $(GRADE_FINAL)/final.odb

# DRC DIAGNOSTIC
# The kit's deck, every rule, over the whole die of each shipped layout (scripts/drc_diagnostic.py), one layout to
# a process. It takes about two hours with two cores a layout. The sign-off's DRC draws a fifth of the
# 10 um windows and stays the verdict, and make signoff does not run this. The summary names each rule's class by
# the sign-off's own list of the rules that stock blocks break.
DIAGNOSTIC_DIR := build/drc_diagnostic
DRC_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc
DIAGNOSTIC_LAYOUTS = base=$(BASE_FINAL)/asity_pdec.gds eco=$(ECO_FINAL)/asity_pdec_eco.gds \
    1g=$(GRADE_FINAL)/asity_pdec_1g.gds compact=$(COMPACT_RESULTS)/asity_pdec_compact.gds
.PHONY: drc-diagnostic drc-diagnostic-fails
drc-diagnostic: gds eco-gds grade-gds compact-gds
	@mkdir -p $(DIAGNOSTIC_DIR)
	@for layout in $(DIAGNOSTIC_LAYOUTS); do \
	    name=$${layout%%=*}; \
	    $(PYTHON_EXE) scripts/drc_diagnostic.py --gds $${layout#*=} --deck $(DRC_DECK) --out $(DIAGNOSTIC_DIR)/$$name \
	        --jobs 2 > $(DIAGNOSTIC_DIR)/$$name.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then echo "a run of the deck stopped; see $(DIAGNOSTIC_DIR)/*.log"; exit 1; fi
	@python3 scripts/drc_markers.py $(foreach layout,base eco 1g compact,$(layout)=$(DIAGNOSTIC_DIR)/$(layout)/markers.txt) \
	    > $(DIAGNOSTIC_DIR)/markers.txt; status=$$?; cat $(DIAGNOSTIC_DIR)/markers.txt; exit $$status

# The summary must fail on a list that holds a marker of a rule that stock blocks do not break.
drc-diagnostic-fails:
	@mkdir -p $(DIAGNOSTIC_DIR)
	@if python3 scripts/drc_markers.py case=tests/cases/drc_beyond_stock.markers > $(DIAGNOSTIC_DIR)/case.txt 2>&1; then \
	    echo "the summary passed a marker beyond the stock classes"; exit 1; fi
	@grep '^DRC MARKERS 1 markers beyond' $(DIAGNOSTIC_DIR)/case.txt

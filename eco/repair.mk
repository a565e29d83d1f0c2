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
# The kit's deck, every rule, over the whole die of the layouts in DRC_LAYOUTS (scripts/drc_diagnostic.py), one
# layout after another with DRC_JOBS windows at once. The sign-off's DRC draws a fifth of the 10 um windows and
# stays the verdict, and make signoff does not run this. The summary names each rule's class by the sign-off's
# own list of the rules that stock blocks break, and the target fails on any other class or any window that did
# not finish. DRC_REGION (left bottom right top, um) runs only the windows that overlap that box, and
# DRC_RESUME=1 keeps the windows that an earlier run finished.
# The target reads finished layouts and lists none of them as a prerequisite, because COMPACT_GDS may name
# another build and each layout's rule would otherwise check its whole flow. Build them first (make gds
# eco-gds grade-gds compact-gds).
DIAGNOSTIC_DIR := build/drc_diagnostic
DRC_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_LAYOUTS ?= base eco 1g compact
DRC_JOBS ?= 3
DRC_TIMEOUT_MIN ?= 180
DRC_REGION ?=
DRC_RESUME ?=
COMPACT_GDS ?= $(COMPACT_FINAL)/asity_pdec_compact.gds
DIAGNOSTIC_GDS_base = $(BASE_FINAL)/asity_pdec.gds
DIAGNOSTIC_GDS_eco = $(ECO_FINAL)/asity_pdec_eco.gds
DIAGNOSTIC_GDS_1g = $(GRADE_FINAL)/asity_pdec_1g.gds
DIAGNOSTIC_GDS_compact = $(COMPACT_GDS)
DIAGNOSTIC_FLAGS = --deck $(DRC_DECK) --jobs $(DRC_JOBS) --timeout-min $(DRC_TIMEOUT_MIN) \
    $(if $(strip $(DRC_REGION)),--region $(DRC_REGION)) $(if $(DRC_RESUME),--resume)

.PHONY: drc-diagnostic drc-diagnostic-fails drc-diagnostic-latchup-case
drc-diagnostic:
	@test -n "$(strip $(DRC_LAYOUTS))" || { echo "DRC DIAGNOSTIC DRC_LAYOUTS names no layout"; exit 1; }
	@$(foreach layout,$(DRC_LAYOUTS),test -n "$(DIAGNOSTIC_GDS_$(layout))" || \
	    { echo "DRC DIAGNOSTIC no layout named $(layout) (base, eco, 1g, compact)"; exit 1; }; \
	    test -f "$(DIAGNOSTIC_GDS_$(layout))" || { echo "DRC DIAGNOSTIC $(DIAGNOSTIC_GDS_$(layout)) is missing"; exit 1; };)
	@status=0; \
	for layout in $(foreach layout,$(DRC_LAYOUTS),$(layout)=$(DIAGNOSTIC_GDS_$(layout))); do \
	    name=$${layout%%=*}; folder=$(DIAGNOSTIC_DIR)/$$name; mkdir -p $$folder; rm -f $$folder/summary.txt; \
	    echo "DRC DIAGNOSTIC $$name: $${layout#*=}, $(DRC_JOBS) windows at once, log in $$folder/run.log"; \
	    if $(PYTHON_EXE) scripts/drc_diagnostic.py --gds $${layout#*=} --out $$folder $(DIAGNOSTIC_FLAGS) \
	        > $$folder/run.log 2>&1; then \
	        python3 scripts/drc_markers.py $$name=$$folder/markers.txt > $$folder/summary.txt 2>&1 || status=1; \
	        cat $$folder/summary.txt; \
	    else \
	        grep '^DRC DIAGNOSTIC' $$folder/run.log || tail -5 $$folder/run.log; status=1; \
	    fi; \
	done; exit $$status

# The summary must fail on a list that holds a marker of a rule that stock blocks do not break.
drc-diagnostic-fails:
	@mkdir -p $(DIAGNOSTIC_DIR)
	@if python3 scripts/drc_markers.py case=tests/cases/drc_beyond_stock.markers > $(DIAGNOSTIC_DIR)/case.txt 2>&1; then \
	    echo "the summary passed a marker beyond the stock classes"; exit 1; fi
	@grep '^DRC MARKERS 1 markers beyond' $(DIAGNOSTIC_DIR)/case.txt

# LATCH-UP CASE
# A copy of the compact's layout loses every tap cell that overlaps the box in tests/cases/latchup_no_taps.region,
# the die's south-west corner. Its nearest tap then lies 30.08 um from the corner window, beyond the rule's reach.
# The diagnostic runs the four windows that overlap the box on the copy, which must fail with latch-up markers
# inside the box, and on the layout itself, which must have none there.
LATCHUP_GDS ?= $(COMPACT_GDS)
LATCHUP_DIR = $(DIAGNOSTIC_DIR)/latchup_case
LATCHUP_REGION = $(shell cat tests/cases/latchup_no_taps.region)
LATCHUP_MAKE = $(MAKE) --no-print-directory drc-diagnostic DRC_LAYOUTS=compact DRC_REGION="$(LATCHUP_REGION)"
drc-diagnostic-latchup-case:
	@test -f $(LATCHUP_GDS) || { echo "DRC DIAGNOSTIC $(LATCHUP_GDS) is missing"; exit 1; }
	@mkdir -p $(LATCHUP_DIR)
	$(PYTHON_EXE) scripts/latchup_case.py --region $(LATCHUP_REGION) strip --gds $(LATCHUP_GDS) --out $(LATCHUP_DIR)/no_taps.gds
	@if $(LATCHUP_MAKE) COMPACT_GDS=$(LATCHUP_DIR)/no_taps.gds DIAGNOSTIC_DIR=$(LATCHUP_DIR)/no_taps; then \
	    echo "the diagnostic passed a layout without taps in the region"; exit 1; fi
	@$(LATCHUP_MAKE) COMPACT_GDS=$(LATCHUP_GDS) DIAGNOSTIC_DIR=$(LATCHUP_DIR)/taps
	$(PYTHON_EXE) scripts/latchup_case.py --region $(LATCHUP_REGION) check \
	    --without-taps $(LATCHUP_DIR)/no_taps/compact/markers.txt --with-taps $(LATCHUP_DIR)/taps/compact/markers.txt

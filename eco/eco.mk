# ECO REVISION
# asity_pdec_eco is a script on the base's final database. Its constraints are the base's with the patches in
# eco/ applied to copies in the build folder, and its results go to a folder of their own.
ECO_THREADS ?= 4
ECO_DIR := $(FLOW_DIR)/eco
ECO_RESULTS := $(ECO_DIR)/results
ECO_FINAL := $(ECO_DIR)/repair/results
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS := $(ECO_DIR)/logs
ECO_SDC := $(ECO_DIR)/func.sdc $(ECO_DIR)/shift.sdc
ECO_TEST_SDC := $(ECO_DIR)/capture.sdc $(ECO_DIR)/atspeed.sdc
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(ECO_THREADS)

include tools/eco.mk

.PHONY: eco eco-gds eco-measure eco-measure-result eco-checks eco-checks-fails eco-check-changes eco-check-clock-slew \
        eco-check-changes-fails eco-check-routes eco-check-routes-fails eco-check-ndr eco-check-ndr-fails eco-parasitics \
        eco-check-hold-share eco-check-hold-share-fails eco-check-vt eco-check-handoff eco-signoff

# CONSTRAINTS
# A copy is rewritten only when its content changes, so that a patch applied again starts nothing.
$(ECO_DIR)/%.sdc: constraints/%.sdc eco/%.sdc.patch FORCE
	@mkdir -p $(@D)
	@patch -s -o - constraints/$*.sdc eco/$*.sdc.patch > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# MEASUREMENT
# Slew and hold of a final layout under the ECO's constraints, both modes in one session. The base is measured
# by eco-measure, the ECO's own result by eco-measure-result.
FREE_RADIUS_UM := 5
MEASURE_DIR = $(ECO_DIR)/measure
define eco_measure
	@mkdir -p $(MEASURE_DIR)
	$(ECO_ENV) ECO_DB=$(1)/final.odb ECO_SPEF=$(1)/final.spef FUNC_SDC=$(ECO_DIR)/func.sdc SHIFT_SDC=$(ECO_DIR)/shift.sdc \
	    FREE_RADIUS_UM=$(FREE_RADIUS_UM) REPORT=$(MEASURE_DIR)/$(2).rpt $(LAYOUT) -exit eco/measure.tcl \
	    > $(MEASURE_DIR)/$(2).log 2>&1 || { tail -5 $(MEASURE_DIR)/$(2).log; exit 1; }
	@sed -n '/^ECO MEASURE/,$$p' $(MEASURE_DIR)/$(2).log
endef

eco-measure: $(BASE_FINAL)/final.odb $(ECO_SDC)
	$(call eco_measure,$(BASE_FINAL),base)

eco-measure-result: $(ECO_FINAL)/final.odb $(ECO_SDC)
	$(call eco_measure,$(ECO_FINAL),eco)

# REPAIR STAGE
$(ECO_DIR)/eco.stamp: $(BASE_FINAL)/final.odb $(ECO_SDC) FORCE
	$(call content_stamp,$(BASE_FINAL)/final.def $(BASE_FINAL)/final.spef $(ECO_SDC) flow/setup.tcl eco/timing.tcl eco/held_route.tcl \
	    eco/eco.tcl views/fakeregfile_64x64.lib,)

$(ECO_RESULTS)/final.odb: $(ECO_DIR)/eco.stamp
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_ENV) BASE_RESULTS=$(BASE_FINAL) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
	    FUNC_SDC=$(ECO_DIR)/func.sdc SHIFT_SDC=$(ECO_DIR)/shift.sdc $(LAYOUT) -exit eco/eco.tcl \
	    > $(ECO_LOGS)/eco.log 2>&1 || { tail -20 $(ECO_LOGS)/eco.log; exit 1; }
	@cat $(ECO_REPORTS)/eco_summary.rpt

eco: $(ECO_RESULTS)/final.odb

# GDS
$(ECO_DIR)/gds.stamp: $(ECO_FINAL)/final.odb FORCE
	$(call content_stamp,$(ECO_FINAL)/final.def scripts/merge_gds.py,$(GDS_FILES))

$(ECO_FINAL)/asity_pdec_eco.gds: $(ECO_DIR)/gds.stamp
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_FINAL)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_FILES)) --allow-empty 'fake*' --out $@

eco-gds: $(ECO_FINAL)/asity_pdec_eco.gds

# OWN CHECKS
# Cells added, removed or moved against the base, the hold-buffer share and the clock slew of the ECO's layout.
# The sign-off's electrical check reads the 120 ps data limit from the ECO's constraints, at every pin, corner
# and mode, so data slew needs no check of its own.
ECO_CHANGE_LIMIT := 4
HOLD_SHARE_LIMIT ?= 10
ECO_CHECK_DIR = $(ECO_DIR)/checks
eco-check-changes: $(ECO_FINAL)/final.odb
	python3 eco/check_changes.py --base $(BASE_FINAL)/final.def --eco $(ECO_FINAL)/final.def --limit $(ECO_CHANGE_LIMIT)

# The same count must reject a layout in which thousands of the base's cells moved.
eco-check-changes-fails: $(ECO_FINAL)/final.odb
	@mkdir -p $(ECO_CHECK_DIR)
	sed -f tests/cases/eco_moved_cells.sed $(ECO_FINAL)/final.def > $(ECO_CHECK_DIR)/moved_cells.def
	@if python3 eco/check_changes.py --base $(BASE_FINAL)/final.def --eco $(ECO_CHECK_DIR)/moved_cells.def \
	    --limit $(ECO_CHANGE_LIMIT) > $(ECO_CHECK_DIR)/moved_cells.log 2>&1; then \
	    echo "the change count passed a layout with moved cells"; exit 1; fi
	@grep '^CHANGES FAIL' $(ECO_CHECK_DIR)/moved_cells.log

# Every net whose wiring differs from the base's must be one that the ECO stage or the pin repair lists as
# routed, so no untouched net moves.
ECO_ROUTED_LISTS = $(ECO_REPORTS)/eco_routed_nets.rpt $(ECO_DIR)/repair/reports/repair_routed_nets.rpt
eco-check-routes: $(ECO_FINAL)/final.odb
	@mkdir -p $(ECO_CHECK_DIR)
	python3 eco/route_changes.py --base $(BASE_FINAL)/final.def --revision $(ECO_FINAL)/final.def \
	    $(addprefix --routed ,$(ECO_ROUTED_LISTS)) --report $(ECO_CHECK_DIR)/routes.rpt

# The same check must reject a layout in which one untouched net has moved.
eco-check-routes-fails: $(ECO_FINAL)/final.odb
	@mkdir -p $(ECO_CHECK_DIR)
	sed -f tests/cases/eco_untouched_moved.sed $(ECO_FINAL)/final.def > $(ECO_CHECK_DIR)/untouched_moved.def
	@if python3 eco/route_changes.py --base $(BASE_FINAL)/final.def --revision $(ECO_CHECK_DIR)/untouched_moved.def \
	    $(addprefix --routed ,$(ECO_ROUTED_LISTS)) > $(ECO_CHECK_DIR)/untouched_moved.log 2>&1; then \
	    echo "the route check passed a layout with a moved untouched net"; exit 1; fi
	@grep '^ROUTES FAIL untouched moved 1,' $(ECO_CHECK_DIR)/untouched_moved.log

# No wire that the ECO or the pin repair routed may run beside a held net's wire that follows a rule of its own
# (the clock tree's double-spaced root nets) closer than the rule's spacing on that layer.
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
eco-check-ndr: $(ECO_FINAL)/final.odb
	@mkdir -p $(ECO_CHECK_DIR)
	python3 eco/check_ndr_spacing.py --def $(ECO_FINAL)/final.def --tech-lef $(TECH_LEF) \
	    $(addprefix --routed ,$(ECO_ROUTED_LISTS)) --report $(ECO_CHECK_DIR)/ndr_spacing.rpt

# The same check must reject a layout with a routed wire on the track next to a clock root net.
eco-check-ndr-fails: $(ECO_FINAL)/final.odb
	@mkdir -p $(ECO_CHECK_DIR)
	sed -f tests/cases/eco_ndr_neighbour.sed $(ECO_FINAL)/final.def > $(ECO_CHECK_DIR)/ndr_neighbour.def
	@if python3 eco/check_ndr_spacing.py --def $(ECO_CHECK_DIR)/ndr_neighbour.def --tech-lef $(TECH_LEF) \
	    $(addprefix --routed ,$(ECO_ROUTED_LISTS)) > $(ECO_CHECK_DIR)/ndr_neighbour.log 2>&1; then \
	    echo "the spacing check passed a routed wire beside a clock root net"; exit 1; fi
	@grep '^NDR SPACING place clknet_0__008606_ (CTS_NDR_0) beside load_slew26235 on M4: 3.144 um at 0.024 um' \
	    $(ECO_CHECK_DIR)/ndr_neighbour.log

# Total capacitance of the nets that the ECO did not route, against the base's extraction, with the routed
# nets whose wires lie near each net that changed. A report with no limit, which fails only on input that it
# cannot read.
eco-parasitics: $(ECO_FINAL)/final.odb
	@mkdir -p $(ECO_CHECK_DIR)
	python3 eco/spef_compare.py --base $(BASE_FINAL)/final.spef --revision $(ECO_FINAL)/final.spef \
	    --base-def $(BASE_FINAL)/final.def --revision-def $(ECO_FINAL)/final.def \
	    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --routed ,$(ECO_ROUTED_LISTS)) \
	    --report $(ECO_CHECK_DIR)/parasitics_nets.rpt > $(ECO_CHECK_DIR)/parasitics.rpt
	@grep '^PARASITICS' $(ECO_CHECK_DIR)/parasitics.rpt

eco-check-hold-share: $(ECO_FINAL)/final.odb
	python3 scripts/cell_breakdown.py hold-share --def $(ECO_FINAL)/final.def $(addprefix --lef ,$(CELL_LEFS)) \
	    --limit $(HOLD_SHARE_LIMIT)

# The share must fail once the repair buffers of the ECO's layout take hold names.
eco-check-hold-share-fails: $(ECO_FINAL)/final.odb
	@mkdir -p $(ECO_CHECK_DIR)
	sed -f tests/cases/eco_hold_renamed.sed $(ECO_FINAL)/final.def > $(ECO_CHECK_DIR)/hold_renamed.def
	@if python3 scripts/cell_breakdown.py hold-share --def $(ECO_CHECK_DIR)/hold_renamed.def \
	    $(addprefix --lef ,$(CELL_LEFS)) --limit $(HOLD_SHARE_LIMIT) > $(ECO_CHECK_DIR)/hold_renamed.log 2>&1; then \
	    echo "the hold share passed a layout of renamed repair buffers"; exit 1; fi
	@grep '^FAIL hold-share' $(ECO_CHECK_DIR)/hold_renamed.log

eco-check-clock-slew: $(ECO_FINAL)/final.odb $(ECO_SDC)
	@mkdir -p $(ECO_CHECK_DIR)/clock_slew
	@status=0; for mode in $(MODES); do for corner in ss tt ff; do \
	    $(SLEW_ENV) CORNER=$$corner MODE=$$mode SDC_FILE=$(ECO_DIR)/$$mode.sdc DEF=$(ECO_FINAL)/final.def \
	        REPORT=$(ECO_CHECK_DIR)/clock_slew/$${mode}_$$corner.rpt $(LAYOUT) -exit scripts/clock_slew.tcl > $(ECO_CHECK_DIR)/clock_slew/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^CLOCK_SLEW' $(ECO_CHECK_DIR)/clock_slew/$${mode}_$$corner.log \
	        || { echo "clock slew $$mode $$corner did not finish"; status=1; }; \
	done; done; exit $$status

eco-check-vt: $(ECO_FINAL)/final.odb
	python3 scripts/check_cells.py vt --def $(ECO_FINAL)/final.def

eco-check-handoff:
	$(MAKE) --no-print-directory check-handoff REVISION=eco

eco-checks:
	@status=0; \
	for check in eco-check-changes eco-check-routes eco-check-ndr eco-parasitics eco-check-hold-share eco-check-clock-slew eco-check-vt eco-equivalence \
	    eco-check-scan-shift eco-four-state eco-check-handoff eco-test-mode-timing; do \
	    $(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; done; \
	exit $$status

eco-checks-fails: eco-check-changes-fails eco-check-routes-fails eco-check-ndr-fails eco-check-hold-share-fails

# SIGN-OFF
# The ECO's own checks and the sign-off command run even when one fails, and the target fails at the end.
eco-signoff: eco-gds $(ECO_TEST_SDC)
	@status=0; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	signoff run signoff/asity_pdec_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

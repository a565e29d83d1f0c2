# SPEED GRADE
# asity_pdec_1g is a script on the ECO revision's final database for a 1 GHz decoder clock. Its functional
# constraints are the ECO's copy with the patch in grade/ applied, and the shift constraints are the ECO's.
GRADE_DIR := $(FLOW_DIR)/grade
GRADE_RESULTS := $(GRADE_DIR)/results
GRADE_FINAL := $(GRADE_DIR)/repair/results
GRADE_REPORTS := $(GRADE_DIR)/reports
GRADE_LOGS := $(GRADE_DIR)/logs
GRADE_SDC := $(GRADE_DIR)/func.sdc $(GRADE_DIR)/shift.sdc
GRADE_TEST_SDC := $(GRADE_DIR)/capture.sdc $(GRADE_DIR)/atspeed.sdc
GRADE_THREADS ?= 4
GRADE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(GRADE_THREADS)
SLVT_LIBS := $(foreach group,INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group))
GRADE_CELL_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_MODELS_SLVT := $(FLOW_DIR)/checks/cells_slvt.v

include tools/grade.mk

.PHONY: grade grade-gds grade-checks grade-checks-fails grade-changes grade-check-routes grade-check-ndr grade-check-ndr-fails \
        grade-check-hold-share grade-check-clock-slew \
        grade-check-vt grade-check-vt-fails grade-check-handoff grade-signoff

# CONSTRAINTS
$(addprefix $(GRADE_DIR)/,func.sdc capture.sdc atspeed.sdc): $(GRADE_DIR)/%.sdc: $(ECO_DIR)/%.sdc grade/%.sdc.patch FORCE
	@mkdir -p $(@D)
	@patch -s -o - $(ECO_DIR)/$*.sdc grade/$*.sdc.patch > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_DIR)/shift.sdc: $(ECO_DIR)/shift.sdc FORCE
	@mkdir -p $(@D)
	@if ! cmp -s $< $@; then cp $< $@; fi

# SWAP STAGE
$(GRADE_DIR)/grade.stamp: $(ECO_FINAL)/final.odb $(GRADE_SDC) FORCE
	$(call content_stamp,$(ECO_FINAL)/final.def $(ECO_FINAL)/final.spef $(GRADE_SDC) flow/setup.tcl eco/timing.tcl \
	    scripts/slvt_views.tcl grade/grade.tcl views/fakeregfile_64x64.lib,)

$(GRADE_RESULTS)/final.odb: $(GRADE_DIR)/grade.stamp
	@mkdir -p $(GRADE_RESULTS) $(GRADE_REPORTS) $(GRADE_LOGS)
	$(GRADE_ENV) ECO_RESULTS=$(ECO_FINAL) RESULTS_DIR=$(GRADE_RESULTS) REPORTS_DIR=$(GRADE_REPORTS) \
	    FUNC_SDC=$(GRADE_DIR)/func.sdc SHIFT_SDC=$(GRADE_DIR)/shift.sdc $(LAYOUT) -exit grade/grade.tcl \
	    > $(GRADE_LOGS)/grade.log 2>&1 || { tail -20 $(GRADE_LOGS)/grade.log; exit 1; }
	@cat $(GRADE_REPORTS)/grade_paths.rpt $(GRADE_REPORTS)/grade_summary.rpt

grade: $(GRADE_RESULTS)/final.odb

# GDS
$(GRADE_DIR)/gds.stamp: $(GRADE_FINAL)/final.odb FORCE
	$(call content_stamp,$(GRADE_FINAL)/final.def scripts/merge_gds.py,$(GDS_FILES))

$(GRADE_FINAL)/asity_pdec_1g.gds: $(GRADE_DIR)/gds.stamp
	$(PYTHON_EXE) scripts/merge_gds.py --def $(GRADE_FINAL)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef) \
	    $(addprefix --gds ,$(GDS_FILES) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds) --allow-empty 'fake*' --out $@

grade-gds: $(GRADE_FINAL)/asity_pdec_1g.gds

# OWN CHECKS
# The change count reports against the ECO revision with no limit of its own. The sign-off's electrical check
# reads the 120 ps data limit from the constraints.
GRADE_CHECK_DIR = $(GRADE_DIR)/checks
grade-changes: $(GRADE_FINAL)/final.odb
	python3 eco/check_changes.py --base $(ECO_FINAL)/final.def --eco $(GRADE_FINAL)/final.def

# The grade swaps cells in place and routes nothing, so its wiring must equal the ECO revision's but for the
# nets that its pin repair lists.
grade-check-routes: $(GRADE_FINAL)/final.odb
	@mkdir -p $(GRADE_CHECK_DIR)
	python3 eco/route_changes.py --base $(ECO_FINAL)/final.def --revision $(GRADE_FINAL)/final.def \
	    --routed $(GRADE_DIR)/repair/reports/repair_routed_nets.rpt --report $(GRADE_CHECK_DIR)/routes.rpt

# The grade's layout holds the ECO's routed wires, so its spacing check reads the ECO's lists with its own.
GRADE_ROUTED_LISTS = $(ECO_ROUTED_LISTS) $(GRADE_DIR)/repair/reports/repair_routed_nets.rpt
grade-check-ndr: $(GRADE_FINAL)/final.odb
	@mkdir -p $(GRADE_CHECK_DIR)
	python3 eco/check_ndr_spacing.py --def $(GRADE_FINAL)/final.def --tech-lef $(TECH_LEF) \
	    $(addprefix --routed ,$(GRADE_ROUTED_LISTS)) --report $(GRADE_CHECK_DIR)/ndr_spacing.rpt

grade-check-ndr-fails: $(GRADE_FINAL)/final.odb
	@mkdir -p $(GRADE_CHECK_DIR)
	sed -f tests/cases/eco_ndr_neighbour.sed $(GRADE_FINAL)/final.def > $(GRADE_CHECK_DIR)/ndr_neighbour.def
	@if python3 eco/check_ndr_spacing.py --def $(GRADE_CHECK_DIR)/ndr_neighbour.def --tech-lef $(TECH_LEF) \
	    $(addprefix --routed ,$(GRADE_ROUTED_LISTS)) > $(GRADE_CHECK_DIR)/ndr_neighbour.log 2>&1; then \
	    echo "the spacing check passed a routed wire beside a clock root net"; exit 1; fi
	@grep '^NDR SPACING place clknet_0__008606_ (CTS_NDR_0) beside load_slew26235 on M4: 3.144 um at 0.024 um' \
	    $(GRADE_CHECK_DIR)/ndr_neighbour.log

grade-check-hold-share: $(GRADE_FINAL)/final.odb
	python3 scripts/cell_breakdown.py hold-share --def $(GRADE_FINAL)/final.def \
	    $(addprefix --lef ,$(GRADE_CELL_LEFS)) --limit $(HOLD_SHARE_LIMIT)

grade-check-clock-slew: $(GRADE_FINAL)/final.odb $(GRADE_SDC)
	@mkdir -p $(GRADE_CHECK_DIR)/clock_slew
	@status=0; for mode in $(MODES); do for corner in ss tt ff; do \
	    $(SLEW_ENV) SLVT_VIEWS=1 CORNER=$$corner MODE=$$mode SDC_FILE=$(GRADE_DIR)/$$mode.sdc DEF=$(GRADE_FINAL)/final.def \
	        REPORT=$(GRADE_CHECK_DIR)/clock_slew/$${mode}_$$corner.rpt $(LAYOUT) -exit scripts/clock_slew.tcl \
	        > $(GRADE_CHECK_DIR)/clock_slew/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^CLOCK_SLEW' $(GRADE_CHECK_DIR)/clock_slew/$${mode}_$$corner.log \
	        || { echo "clock slew $$mode $$corner did not finish"; status=1; }; \
	done; done; exit $$status

grade-check-vt: $(GRADE_FINAL)/final.odb
	python3 scripts/check_cells.py vt --def $(GRADE_FINAL)/final.def

grade-check-vt-fails: $(GRADE_FINAL)/final.odb
	@mkdir -p $(GRADE_CHECK_DIR)
	sed -f tests/cases/vt_all_slvt.sed $(GRADE_FINAL)/final.def > $(GRADE_CHECK_DIR)/all_slvt.def
	! python3 scripts/check_cells.py vt --def $(GRADE_CHECK_DIR)/all_slvt.def

grade-check-handoff:
	$(MAKE) --no-print-directory check-handoff REVISION=1g

grade-checks:
	@status=0; \
	for check in grade-changes grade-check-routes grade-check-ndr grade-check-hold-share grade-check-clock-slew grade-check-vt grade-equivalence \
	    grade-check-scan-shift grade-four-state grade-check-handoff grade-test-mode-timing; do \
	    $(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; done; \
	exit $$status

grade-checks-fails: grade-check-vt-fails grade-check-ndr-fails

# SIGN-OFF
grade-signoff: grade-gds $(GRADE_TEST_SDC)
	@status=0; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	signoff run signoff/asity_pdec_1g.toml $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# KIT CELL MODELS
$(KIT_MODELS_SLVT): $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) scripts/kit_models.awk
	@mkdir -p $(@D)
	cat $(filter %.v,$^) | sed 's/_ASAP7_75t_R/_ASAP7_75t_SL/g' | awk -f scripts/kit_models.awk > $@

# COMPACT STAGE RUNNER
# laypnr runs each stage of the compact derivative. The stages after the power grid are the base's scripts, which
# read the compact's folders and constraints from their variables.
COMPACT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) RESULTS_DIR=$(COMPACT_RESULTS) \
              REPORTS_DIR=$(COMPACT_REPORTS) SDC_FILE=$(COMPACT_FUNC_SDC) SHIFT_SDC=$(COMPACT_SHIFT_SDC) \
              PLACE_DENSITY=$(COMPACT_PLACE_DENSITY)

# LAYOUT STAGES
$(COMPACT_RESULTS)/floorplan.odb: $(COMPACT_DIR)/floorplan.stamp
	@mkdir -p $(COMPACT_RESULTS) $(COMPACT_REPORTS) $(COMPACT_LOGS)
	$(COMPACT_ENV) NETLIST=$(RESULTS)/synth.v REFERENCE_DEF=$(RESULTS)/floorplan.def DIE_AREA_UM2=$(COMPACT_DIE_AREA_UM2) \
	    DIE_ASPECT=$(COMPACT_ASPECT) MIDDLE_DENSITY=$(COMPACT_MIDDLE_DENSITY) $(LAYOUT) -exit compact/floorplan.tcl \
	    > $(COMPACT_LOGS)/floorplan.log 2>&1 || { tail -20 $(COMPACT_LOGS)/floorplan.log; exit 1; }
	@grep '^FLOORPLAN' $(COMPACT_LOGS)/floorplan.log

$(COMPACT_RESULTS)/pdn.odb: $(COMPACT_DIR)/pdn.stamp
	$(COMPACT_ENV) $(LAYOUT) -exit compact/pdn.tcl > $(COMPACT_LOGS)/pdn.log 2>&1 \
	    || { tail -20 $(COMPACT_LOGS)/pdn.log; exit 1; }
	@grep '^BUMP' $(COMPACT_LOGS)/pdn.log

$(COMPACT_RESULTS)/place.odb: $(COMPACT_DIR)/place.stamp
	$(COMPACT_ENV) $(LAYOUT) -exit flow/place.tcl > $(COMPACT_LOGS)/place.log 2>&1 \
	    || { tail -20 $(COMPACT_LOGS)/place.log; exit 1; }
	@cat $(COMPACT_REPORTS)/place_slack.rpt

$(COMPACT_RESULTS)/spares.odb: $(COMPACT_DIR)/spares.stamp
	$(COMPACT_ENV) SPARE_CLUSTERS=$(COMPACT_SPARE_CLUSTERS) SPARE_CONTROL_SHARE=$(COMPACT_SPARE_CONTROL_SHARE) \
	    $(LAYOUT) -exit compact/spares.tcl > $(COMPACT_LOGS)/spares.log 2>&1 \
	    || { tail -20 $(COMPACT_LOGS)/spares.log; exit 1; }
	@grep '^SPARES' $(COMPACT_LOGS)/spares.log

$(COMPACT_RESULTS)/cts.odb: $(COMPACT_DIR)/cts.stamp
	$(COMPACT_ENV) $(LAYOUT) -exit $(COMPACT_CTS_TCL) > $(COMPACT_LOGS)/cts.log 2>&1 \
	    || { tail -20 $(COMPACT_LOGS)/cts.log; exit 1; }
	@cat $(COMPACT_REPORTS)/cts_slack.rpt

$(COMPACT_RESULTS)/groute.odb: $(COMPACT_DIR)/groute.stamp
	$(COMPACT_ENV) HOLD_MARGIN_PS=$(COMPACT_HOLD_MARGIN_PS) SLEW_MARGIN_PERCENT=$(COMPACT_SLEW_MARGIN_PERCENT) $(LAYOUT) -exit flow/global_route.tcl > $(COMPACT_LOGS)/global_route.log 2>&1 \
	    || { tail -20 $(COMPACT_LOGS)/global_route.log; exit 1; }
	@grep 'GRT-9038' $(COMPACT_LOGS)/global_route.log | tail -1
	@cat $(COMPACT_REPORTS)/groute_slack.rpt

$(COMPACT_RESULTS)/route.odb: $(COMPACT_DIR)/route.stamp
	$(COMPACT_ENV) ROUTE_BOTTOM_LAYER=$(COMPACT_ROUTE_BOTTOM_LAYER) $(LAYOUT) -exit flow/route.tcl > $(COMPACT_LOGS)/route.log 2>&1 \
	    || { tail -20 $(COMPACT_LOGS)/route.log; exit 1; }
	@grep 'DRT-0199' $(COMPACT_LOGS)/route.log | tail -1

$(COMPACT_RESULTS)/final.odb: $(COMPACT_DIR)/final.stamp
	$(COMPACT_ENV) $(LAYOUT) -exit flow/final.tcl > $(COMPACT_LOGS)/final.log 2>&1 \
	    || { tail -20 $(COMPACT_LOGS)/final.log; exit 1; }
	@cat $(COMPACT_REPORTS)/final_slack.rpt

# POWER RECOVERY STAGE
# laypnr swaps the final layout's cells to RVT in place and writes the shipped layout beside the stages' results.
$(COMPACT_FINAL)/final.odb: $(COMPACT_DIR)/power.stamp
	@mkdir -p $(COMPACT_FINAL) $(COMPACT_DIR)/power/reports $(COMPACT_LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) START_RESULTS=$(COMPACT_RESULTS) RESULTS_DIR=$(COMPACT_FINAL) \
	    REPORTS_DIR=$(COMPACT_DIR)/power/reports FUNC_SDC=$(COMPACT_FUNC_SDC) SHIFT_SDC=$(COMPACT_SHIFT_SDC) \
	    SETUP_GUARD_PS=$(COMPACT_SETUP_GUARD_PS) HOLD_KEEP_PS=$(COMPACT_HOLD_KEEP_PS) SLEW_GUARD_PS=$(COMPACT_SLEW_GUARD_PS) \
	    $(LAYOUT) -exit compact/power.tcl > $(COMPACT_LOGS)/power.log 2>&1 || { tail -20 $(COMPACT_LOGS)/power.log; exit 1; }
	@cat $(COMPACT_DIR)/power/reports/power_summary.rpt

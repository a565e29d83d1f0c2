# COMPACT POWER ESTIMATE
# Poppy runs the team's bench on the workload over the netlist in four states, with the bench's 1 ns timescale,
# and writes the activity of the block's nets over the whole run. Its two-state build (poppy verilate) holds the
# kit's set-reset flop at 0 through the reset, so the bench fails there. The activity is kept only when the bench
# passes.
$(POWER_ACTIVITY_DIR)/files.f: $(POWER_SIM_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $(POWER_SIM_FILES) > $@

$(POWER_ACTIVITY_DIR)/activity.saif: $(POWER_ACTIVITY_DIR)/files.f
	$(SIMULATOR) sim -f $< --top power_workload_tb --timescale 1ns/1ps --seed $(SEED) -nospecify \
	    --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) $(POWER_WORKLOAD) \
	    --activity $@.new --activity-scope $(subst /,.,$(POWER_SCOPE)) > $(@D)/sim.log 2>&1 \
	    || { grep -v '^%Warning\|^ *>' $(@D)/sim.log | tail -20; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/sim.log || { grep '^FAIL\|^BENCH' $(@D)/sim.log | head -20; exit 1; }
	@grep '^SUMMARY' $(@D)/sim.log
	mv $@.new $@

# laypnr reads the layout, its parasitics, the functional constraints and the pins' activity at one corner, with
# the RVT views when the layout holds RVT cells, and writes the table of every instance and that of the registers
# at rest but their clock pins.
POWER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(POWER_THREADS) CORNER=$(CORNER) REPORT_DIR=$(POWER_CORNER_DIR) \
    RAM_LIB=$(RAM_LIB) DB=$(POWER_RESULTS)/final.odb SPEF=$(POWER_RESULTS)/final.spef SDC_FILE=$(COMPACT_DIR)/func.sdc \
    SAIF=$(POWER_ACTIVITY_DIR)/pins.saif RESTING_SAIF=$(POWER_ACTIVITY_DIR)/resting.saif SAIF_SCOPE=$(POWER_SCOPE) \
    MAX_UNANNOTATED_PCT=$(POWER_MAX_UNANNOTATED_PCT)
POWER_RVT = $$(grep -q -m1 '_ASAP7_75t_R ' $(POWER_RESULTS)/final.def && echo RVT_VIEWS=1)

$(POWER_CORNER_DIR)/instances.tsv: $(POWER_ACTIVITY_DIR)/pins.saif scripts/power_estimate.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	env $(POWER_RVT) $(POWER_ENV) $(LAYOUT) -exit scripts/power_estimate.tcl > $(@D)/power.log 2>&1 \
	    || { grep -v 'STA-1212' $(@D)/power.log | tail -20; exit 1; }
	@grep '^POWER_ESTIMATE' $(@D)/power.log

# The failing case drops the activity of a quarter of the nets, whose pins the session must count and refuse.
POWER_LOST_DIR = $(POWER_REPORT_DIR)/lost_nets
compact-power-estimate-fails: $(POWER_ACTIVITY_DIR)/activity.saif scripts/power_estimate.tcl
	@mkdir -p $(POWER_LOST_DIR)
	sed -f tests/cases/power_activity_lost_nets.sed $< > $(POWER_LOST_DIR)/activity.saif
	python3 scripts/saif_pins.py --saif $(POWER_LOST_DIR)/activity.saif --def $(POWER_RESULTS)/final.def \
	    --scope $(POWER_SCOPE) --out $(POWER_LOST_DIR)/pins.saif --resting $(POWER_LOST_DIR)/resting.saif
	@if env $(POWER_RVT) $(POWER_ENV) REPORT_DIR=$(POWER_LOST_DIR) SAIF=$(POWER_LOST_DIR)/pins.saif \
	    RESTING_SAIF=$(POWER_LOST_DIR)/resting.saif $(LAYOUT) -exit scripts/power_estimate.tcl > $(POWER_LOST_DIR)/power.log 2>&1; then \
	    echo "the estimate passed an activity without a quarter of the nets"; exit 1; fi
	@grep '^POWER_ESTIMATE' $(POWER_LOST_DIR)/power.log
	@grep 'have no activity of their own' $(POWER_LOST_DIR)/power.log

# COMPACT POWER REPORT
# A breakdown of the sign-off's power table, and an estimate of our own of one layout of the compact on the
# workload at one corner. POWER_RESULTS names the layout, the shipped one by default, and each layout reports into
# a folder named after the folder that holds its results. None of this is part of the sign-off.
POWER_RESULTS ?= $(COMPACT_DIR)/power/results
POWER_TABLE ?= build/signoff/asity_pdec_compact/power/instances.tsv
CORNER ?= tt
POWER_THREADS ?= 4
POWER_LABEL = $(notdir $(patsubst %/results,%,$(POWER_RESULTS)))
POWER_REPORT_DIR = $(COMPACT_DIR)/power_report/$(POWER_LABEL)
POWER_ACTIVITY_DIR = $(POWER_REPORT_DIR)/activity
POWER_CORNER_DIR = $(POWER_REPORT_DIR)/$(CORNER)
POWER_MODELS_DIR = $(COMPACT_DIR)/power_report/models

# The sign-off's workload run, whose window is the whole run, since its configuration sets no bounds.
POWER_WORKLOAD := +test=workload
POWER_SCOPE := power_workload_tb/bench/dut
POWER_MAX_UNANNOTATED_PCT := 1
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --def $(POWER_RESULTS)/final.def \
    --limits signoff/asity_pdec_compact.limits.toml

.PHONY: compact-power-breakdown compact-power-breakdown-fails compact-power-estimate compact-power-estimate-fails

# SIGN-OFF TABLE
compact-power-breakdown:
	@mkdir -p $(POWER_REPORT_DIR)
	$(POWER_BREAKDOWN) --table $(POWER_TABLE) > $(POWER_REPORT_DIR)/signoff.rst \
	    || { cat $(POWER_REPORT_DIR)/signoff.rst; exit 1; }
	@cat $(POWER_REPORT_DIR)/signoff.rst

# The failing case cuts a figure off one line of the table.
compact-power-breakdown-fails:
	@mkdir -p $(POWER_REPORT_DIR)
	sed -f tests/cases/power_table_cut_line.sed $(POWER_TABLE) > $(POWER_REPORT_DIR)/cut_line.tsv
	@if $(POWER_BREAKDOWN) --table $(POWER_REPORT_DIR)/cut_line.tsv > $(POWER_REPORT_DIR)/cut_line.log 2>&1; then \
	    echo "the breakdown passed a table with a cut line"; exit 1; fi
	@grep 'FAIL power breakdown: .* line 2: 5 fields' $(POWER_REPORT_DIR)/cut_line.log

# KIT CELL MODELS
# Copies of the kit's models for these runs, LVT renamed as for the other netlist runs, and RVT as shipped.
$(POWER_MODELS_DIR)/cells_lvt.v: $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) scripts/kit_models.awk
	@mkdir -p $(@D)
	cat $(filter %.v,$^) | sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g' | awk -f scripts/kit_models.awk > $@

$(POWER_MODELS_DIR)/cells_rvt.v: $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) scripts/kit_models.awk
	@mkdir -p $(@D)
	cat $(filter %.v,$^) | awk -f scripts/kit_models.awk > $@

POWER_SIM_FILES = $(POWER_MODELS_DIR)/cells_lvt.v $(POWER_MODELS_DIR)/cells_rvt.v $(SIM_MODELS) $(POWER_RESULTS)/final.v \
    $(filter %_pkg.sv,$(BENCH_FILES)) $(filter-out %_pkg.sv,$(BENCH_FILES)) tests/power_workload_tb.sv

include tools/power.mk

# PIN ACTIVITY
# The simulator gives each net's activity, which every pin of the net takes. A second file holds the registers'
# pins but their clocks at rest, for the clock pins' share of the registers' power.
$(POWER_ACTIVITY_DIR)/pins.saif: $(POWER_ACTIVITY_DIR)/activity.saif $(POWER_RESULTS)/final.def scripts/saif_pins.py
	python3 scripts/saif_pins.py --saif $< --def $(POWER_RESULTS)/final.def --scope $(POWER_SCOPE) --out $@.new \
	    --resting $(POWER_ACTIVITY_DIR)/resting.saif
	mv $@.new $@

# OWN ESTIMATE
compact-power-estimate: $(POWER_CORNER_DIR)/instances.tsv
	$(POWER_BREAKDOWN) --table $< --clock-pins $(POWER_CORNER_DIR)/clock_pins.tsv > $(POWER_CORNER_DIR)/breakdown.rst \
	    || { cat $(POWER_CORNER_DIR)/breakdown.rst; exit 1; }
	@cat $(POWER_CORNER_DIR)/power.rpt $(POWER_CORNER_DIR)/breakdown.rst

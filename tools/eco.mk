# ECO EQUIVALENCE
# eqcheck proves the ECO's netlist equal to the base's, register by register and with scan live, and to the RTL
# as the base's placed netlist is proved. It refuses links and inputs in its own folder, so each job runs in the
# real build folder with its inputs one level below.
ECO_EQUIV_DIR = $(shell readlink -m $(ECO_DIR))/equivalence
.PHONY: eco-equivalence
eco-equivalence: $(ECO_EQUIV_DIR)/base/passed $(ECO_EQUIV_DIR)/rtl/passed

$(ECO_EQUIV_DIR)/base/passed: $(BASE_FINAL)/final.odb $(ECO_FINAL)/final.odb
	@rm -rf $(@D) && mkdir -p $(@D)/inputs
	cp $(BASE_FINAL)/final.v $(@D)/inputs/base.v
	cp $(ECO_FINAL)/final.v $(@D)/inputs/eco.v
	printf '%s\n' \
	    "input_paths: ['inputs/base.v', 'inputs/eco.v']" \
	    "verilog_design1_top: 'asity_pdec'" \
	    "verilog_design2_top: 'asity_pdec'" \
	    "liberty_files: [$(EQUIV_LIB_LIST)]" \
	    "registers: paired" \
	    "clock: ['clk_dec', 'clk_reg']" \
	    "control_rule: off" \
	    "threads: $(ECO_THREADS)" \
	    "budget_wall_s: 1800" > $(@D)/job.yaml
	cd $(@D) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }
	@tail -5 $(@D)/equivalence.log
	touch $@

$(ECO_EQUIV_DIR)/rtl/passed: $(ECO_FINAL)/final.odb scripts/strip_ports.py
	@rm -rf $(@D) && mkdir -p $(@D)/inputs
	cd $(@D) && $(SYNTHESIS) ref --top asity_pdec -G P=$(P) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out -o inputs/reference.v $(abspath $(RTL_FILES)) > reference.log 2>&1
	python3 scripts/strip_ports.py --port scan_out $(ECO_FINAL)/final.v $(@D)/inputs/netlist.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: 'asity_pdec'" \
	    "verilog_design2_top: 'asity_pdec'" \
	    "liberty_files: [$(EQUIV_LIB_LIST)]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['clk_dec', 'clk_reg']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, scan_mode: 0}" \
	    "reset: {rst_dec_n: 0, rst_reg_n: 0}" \
	    "reset_cycles: 4" \
	    "threads: $(ECO_THREADS)" \
	    "hints: ['$(shell readlink -m $(REPORTS))/synth/stages']" \
	    "budget_wall_s: 1800" > $(@D)/job.yaml
	cd $(@D) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }
	@tail -5 $(@D)/equivalence.log
	touch $@

# ECO NETLIST IN SIMULATION
# The ECO keeps every flop and chain, so its final netlist is flushed with the base's chain list and run from X
# with the four-state bench, as the base's is.
ECO_SIM_DIR = $(ECO_DIR)/simulation
.PHONY: eco-check-scan-shift eco-four-state
$(ECO_SIM_DIR)/scan.f: $(ECO_FINAL)/final.odb $(KIT_MODELS_LVT) tests/scan_shift_tb.sv
	@mkdir -p $(ECO_SIM_DIR)
	@printf '%s\n' $(KIT_MODELS_LVT) $(SIM_MODELS) $(ECO_FINAL)/final.v tests/scan_shift_tb.sv > $@

$(ECO_SIM_DIR)/four_state.f: $(ECO_FINAL)/final.odb $(KIT_MODELS_LVT) tests/four_state_tb.sv
	@mkdir -p $(ECO_SIM_DIR)
	@printf '%s\n' $(KIT_MODELS_LVT) $(SIM_MODELS) $(ECO_FINAL)/final.v tests/four_state_tb.sv > $@

eco-check-scan-shift: $(ECO_SIM_DIR)/scan.f
	$(SIMULATOR) sim -f $(ECO_SIM_DIR)/scan.f --top scan_shift_tb --seed $(SEED) -nospecify $(SIM_THREADS) \
	    +chains=$(RESULTS)/scan_chains.txt > $(ECO_SIM_DIR)/shift.log 2>&1 \
	    || { grep '^SCAN' $(ECO_SIM_DIR)/shift.log | tail -20; exit 1; }
	@grep 'SCAN PASS' $(ECO_SIM_DIR)/shift.log

eco-four-state: $(ECO_SIM_DIR)/four_state.f
	$(SIMULATOR) sim -f $(ECO_SIM_DIR)/four_state.f --top four_state_tb --seed $(SEED) -nospecify $(SIM_THREADS) \
	    > $(ECO_SIM_DIR)/four_state.log 2>&1 || { grep FOUR_STATE $(ECO_SIM_DIR)/four_state.log; exit 1; }
	@grep 'FOUR_STATE' $(ECO_SIM_DIR)/four_state.log | tail -2

# SPEED GRADE EQUIVALENCE
# eqcheck proves the grade's netlist equal to the ECO revision's, register by register and with scan live, and
# to the RTL as the ECO's is proved. The SLVT libraries join the list, since the grade's netlist uses them.
GRADE_EQUIV_DIR = $(shell readlink -m $(GRADE_DIR))/equivalence
GRADE_EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS) $(SLVT_LIBS),'$(lib)'))
.PHONY: grade-equivalence
grade-equivalence: $(GRADE_EQUIV_DIR)/eco/passed $(GRADE_EQUIV_DIR)/rtl/passed

$(GRADE_EQUIV_DIR)/eco/passed: $(ECO_FINAL)/final.odb $(GRADE_FINAL)/final.odb
	@rm -rf $(@D) && mkdir -p $(@D)/inputs
	cp $(ECO_FINAL)/final.v $(@D)/inputs/eco.v
	cp $(GRADE_FINAL)/final.v $(@D)/inputs/grade.v
	printf '%s\n' \
	    "input_paths: ['inputs/eco.v', 'inputs/grade.v']" \
	    "verilog_design1_top: 'asity_pdec'" \
	    "verilog_design2_top: 'asity_pdec'" \
	    "liberty_files: [$(GRADE_EQUIV_LIB_LIST)]" \
	    "registers: paired" \
	    "clock: ['clk_dec', 'clk_reg']" \
	    "control_rule: off" \
	    "threads: $(GRADE_THREADS)" \
	    "budget_wall_s: 1800" > $(@D)/job.yaml
	cd $(@D) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }
	@tail -5 $(@D)/equivalence.log
	touch $@

$(GRADE_EQUIV_DIR)/rtl/passed: $(GRADE_FINAL)/final.odb scripts/strip_ports.py
	@rm -rf $(@D) && mkdir -p $(@D)/inputs
	cd $(@D) && $(SYNTHESIS) ref --top asity_pdec -G P=$(P) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out -o inputs/reference.v $(abspath $(RTL_FILES)) > reference.log 2>&1
	python3 scripts/strip_ports.py --port scan_out $(GRADE_FINAL)/final.v $(@D)/inputs/netlist.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: 'asity_pdec'" \
	    "verilog_design2_top: 'asity_pdec'" \
	    "liberty_files: [$(GRADE_EQUIV_LIB_LIST)]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['clk_dec', 'clk_reg']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, scan_mode: 0}" \
	    "reset: {rst_dec_n: 0, rst_reg_n: 0}" \
	    "reset_cycles: 4" \
	    "threads: $(GRADE_THREADS)" \
	    "hints: ['$(shell readlink -m $(REPORTS))/synth/stages']" \
	    "budget_wall_s: 1800" > $(@D)/job.yaml
	cd $(@D) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }
	@tail -5 $(@D)/equivalence.log
	touch $@

# SPEED GRADE NETLIST IN SIMULATION
# The grade keeps every flop and chain of the ECO revision, so its netlist is flushed with the base's chain
# list and run from X with the four-state bench. Its SLVT cells take the kit's models renamed to SLVT.
GRADE_SIM_DIR = $(GRADE_DIR)/simulation
.PHONY: grade-check-scan-shift grade-four-state
$(GRADE_SIM_DIR)/%.f: $(GRADE_FINAL)/final.odb $(KIT_MODELS_LVT) $(KIT_MODELS_SLVT) tests/scan_shift_tb.sv tests/four_state_tb.sv
	@mkdir -p $(GRADE_SIM_DIR)
	@printf '%s\n' $(KIT_MODELS_LVT) $(KIT_MODELS_SLVT) $(SIM_MODELS) $(GRADE_FINAL)/final.v tests/$*_tb.sv > $@

grade-check-scan-shift: $(GRADE_SIM_DIR)/scan_shift.f
	$(SIMULATOR) sim -f $< --top scan_shift_tb --seed $(SEED) -nospecify $(SIM_THREADS) \
	    +chains=$(RESULTS)/scan_chains.txt > $(GRADE_SIM_DIR)/shift.log 2>&1 \
	    || { grep '^SCAN' $(GRADE_SIM_DIR)/shift.log | tail -20; exit 1; }
	@grep 'SCAN PASS' $(GRADE_SIM_DIR)/shift.log

grade-four-state: $(GRADE_SIM_DIR)/four_state.f
	$(SIMULATOR) sim -f $< --top four_state_tb --seed $(SEED) -nospecify $(SIM_THREADS) \
	    > $(GRADE_SIM_DIR)/four_state.log 2>&1 || { grep FOUR_STATE $(GRADE_SIM_DIR)/four_state.log; exit 1; }
	@grep 'FOUR_STATE' $(GRADE_SIM_DIR)/four_state.log | tail -2

# COMPACT EQUIVALENCE
# eqcheck proves the compact's shipped netlist equal to the RTL, as the base's netlist is proved, and to the base's
# synthesized netlist. The lockup latch has no partner in the synthesized netlist, so the second proof leaves
# the registers free and compares both designs from the reset, with scan held off and the scan outputs taken
# off both. It refuses links and inputs in its own folder, so each job runs in the real build folder with its
# inputs one level below.
COMPACT_EQUIV_DIR = $(shell readlink -m $(COMPACT_DIR))/equivalence
COMPACT_EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS) $(RVT_LIBS),'$(lib)'))
.PHONY: compact-equivalence compact-equivalence-fails
compact-equivalence: $(COMPACT_EQUIV_DIR)/rtl/passed $(COMPACT_EQUIV_DIR)/synth/passed

$(COMPACT_EQUIV_DIR)/rtl/passed: $(COMPACT_FINAL)/final.odb scripts/strip_ports.py
	@rm -rf $(@D) && mkdir -p $(@D)/inputs
	cd $(@D) && $(SYNTHESIS) ref --top asity_pdec -G P=$(P) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out -o inputs/reference.v $(abspath $(RTL_FILES)) > reference.log 2>&1
	python3 scripts/strip_ports.py --port scan_out $(COMPACT_FINAL)/final.v $(@D)/inputs/netlist.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: 'asity_pdec'" \
	    "verilog_design2_top: 'asity_pdec'" \
	    "liberty_files: [$(COMPACT_EQUIV_LIB_LIST)]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['clk_dec', 'clk_reg']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, scan_mode: 0}" \
	    "reset: {rst_dec_n: 0, rst_reg_n: 0}" \
	    "reset_cycles: 4" \
	    "threads: $(THREADS)" \
	    "hints: ['$(shell readlink -m $(REPORTS))/synth/stages']" \
	    "budget_wall_s: 1800" > $(@D)/job.yaml
	cd $(@D) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }
	@tail -1 $(@D)/equivalence.log
	@echo "$$(grep -cE $(COMPACT_SPARE_PATTERN) $(@D)/inputs/netlist.v) spare and tie cells in the proved netlist"
	touch $@

define compact_synth_job
	@rm -rf $(1) && mkdir -p $(1)/inputs
	python3 scripts/strip_ports.py --port scan_out $(RESULTS)/synth.v $(1)/inputs/synth.v
	python3 scripts/strip_ports.py --port scan_out $(2) $(1)/inputs/netlist.v
	printf '%s\n' \
	    "input_paths: ['inputs/synth.v', 'inputs/netlist.v']" \
	    "verilog_design1_top: 'asity_pdec'" \
	    "verilog_design2_top: 'asity_pdec'" \
	    "liberty_files: [$(COMPACT_EQUIV_LIB_LIST)]" \
	    "mode: reset" \
	    "clock: ['clk_dec', 'clk_reg']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, scan_mode: 0}" \
	    "reset: {rst_dec_n: 0, rst_reg_n: 0}" \
	    "reset_cycles: 4" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" > $(1)/job.yaml
endef

$(COMPACT_EQUIV_DIR)/synth/passed: $(RESULTS)/synth.v $(COMPACT_FINAL)/final.odb scripts/strip_ports.py
	$(call compact_synth_job,$(@D),$(COMPACT_FINAL)/final.v)
	cd $(@D) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }
	@tail -1 $(@D)/equivalence.log
	@echo "$$(grep -cE $(COMPACT_SPARE_PATTERN) $(@D)/inputs/netlist.v) spare and tie cells in the proved netlist"
	touch $@

# The failing case swaps the drivers of two result bits, and only exit 1, a difference found, passes it.
compact-equivalence-fails: $(RESULTS)/synth.v $(COMPACT_FINAL)/final.odb scripts/strip_ports.py
	@mkdir -p $(COMPACT_EQUIV_DIR)
	sed -f tests/cases/compact_result_bits_swapped.sed $(COMPACT_FINAL)/final.v > $(COMPACT_EQUIV_DIR)/swapped.v
	$(call compact_synth_job,$(COMPACT_EQUIV_DIR)/swapped,$(COMPACT_EQUIV_DIR)/swapped.v)
	@cd $(COMPACT_EQUIV_DIR)/swapped && status=0 && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the proof ended with $$status on swapped result bits, not 1"; exit 1; fi
	@grep 'Verdict' $(COMPACT_EQUIV_DIR)/swapped/equivalence.log | cut -c1-160

# Instance lines of the spare and tie cells in a netlist
COMPACT_SPARE_PATTERN = '^ *[A-Za-z0-9_]+ spare_[0-9]+_(tie|[0-9]+) \('

# COMPACT NETLIST IN SIMULATION
# The final netlist runs from X with the kit's cell models and no timing, flushed through the chains that its
# own stitching step listed, and with the four-state bench.
COMPACT_SIM_DIR = $(COMPACT_DIR)/simulation
COMPACT_SIM = $(SIMULATOR) sim --seed $(SEED) -nospecify $(SIM_THREADS)
.PHONY: compact-check-scan-shift compact-four-state compact-check-scan-shift-fails compact-four-state-fails \
        compact-check-clock-slew compact-check-clock-slew-fails
$(COMPACT_SIM_DIR)/%.f: $(COMPACT_FINAL)/final.odb $(KIT_MODELS_LVT) $(KIT_MODELS_RVT) tests/scan_shift_tb.sv \
    tests/four_state_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(KIT_MODELS_LVT) $(KIT_MODELS_RVT) $(SIM_MODELS) $(COMPACT_FINAL)/final.v tests/$*_tb.sv > $@

compact-check-scan-shift: $(COMPACT_SIM_DIR)/scan_shift.f
	$(COMPACT_SIM) -f $< --top scan_shift_tb +chains=$(COMPACT_FINAL)/scan_chains.txt > $(COMPACT_SIM_DIR)/shift.log 2>&1 \
	    || { grep '^SCAN' $(COMPACT_SIM_DIR)/shift.log | tail -20; exit 1; }
	@grep 'SCAN PASS' $(COMPACT_SIM_DIR)/shift.log
	@echo "$$(grep -cE $(COMPACT_SPARE_PATTERN) $(COMPACT_FINAL)/final.v) spare and tie cells in the netlist," \
	    "$$(grep -c 'spare_' $(COMPACT_FINAL)/scan_chains.txt) chain lines naming one"

compact-check-scan-shift-fails: $(COMPACT_SIM_DIR)/scan_shift.f
	sed -f tests/cases/scan_chain_wrong_length.sed $(COMPACT_FINAL)/scan_chains.txt > $(COMPACT_SIM_DIR)/wrong_length.txt
	@if $(COMPACT_SIM) -f $< --top scan_shift_tb +chains=$(COMPACT_SIM_DIR)/wrong_length.txt \
	    > $(COMPACT_SIM_DIR)/wrong_length.log 2>&1; then \
	    echo "the shift test passed a wrong chain length"; exit 1; fi
	@grep 'SCAN FAIL' $(COMPACT_SIM_DIR)/wrong_length.log

compact-four-state: $(COMPACT_SIM_DIR)/four_state.f
	$(COMPACT_SIM) -f $< --top four_state_tb > $(COMPACT_SIM_DIR)/four_state.log 2>&1 \
	    || { grep FOUR_STATE $(COMPACT_SIM_DIR)/four_state.log; exit 1; }
	@grep 'FOUR_STATE' $(COMPACT_SIM_DIR)/four_state.log | tail -2
	@echo "$$(grep -cE $(COMPACT_SPARE_PATTERN) $(COMPACT_FINAL)/final.v) spare and tie cells in the simulated netlist"

compact-four-state-fails: $(COMPACT_SIM_DIR)/four_state.f
	sed -f tests/cases/four_state_cut_ack.sed $(COMPACT_FINAL)/final.v > $(COMPACT_SIM_DIR)/cut_ack.v
	sed 's|$(COMPACT_FINAL)/final.v|$(COMPACT_SIM_DIR)/cut_ack.v|' $< > $(COMPACT_SIM_DIR)/cut_ack.f
	@if $(COMPACT_SIM) -f $(COMPACT_SIM_DIR)/cut_ack.f --top four_state_tb > $(COMPACT_SIM_DIR)/cut_ack.log 2>&1; then \
	    echo "the four-state check passed a netlist with reg_ack undriven"; exit 1; fi
	@grep 'FOUR_STATE FAIL' $(COMPACT_SIM_DIR)/cut_ack.log

# COMPACT CLOCK SLEW
# Every pin of both clock trees, at each corner in each mode, read with the compact's constraints.
COMPACT_SLEW_DIR = $(COMPACT_CHECK_DIR)/clock_slew
compact-check-clock-slew: $(COMPACT_FINAL)/final.odb $(COMPACT_SDC)
	@mkdir -p $(COMPACT_SLEW_DIR)
	@status=0; for mode in $(MODES); do for corner in ss tt ff; do \
	    $(SLEW_ENV) RVT_VIEWS=1 CORNER=$$corner MODE=$$mode SDC_FILE=$(COMPACT_DIR)/$$mode.sdc DEF=$(COMPACT_FINAL)/final.def \
	        REPORT=$(COMPACT_SLEW_DIR)/$${mode}_$$corner.rpt $(LAYOUT) -exit scripts/clock_slew.tcl \
	        > $(COMPACT_SLEW_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^CLOCK_SLEW' $(COMPACT_SLEW_DIR)/$${mode}_$$corner.log \
	        || { echo "clock slew $$mode $$corner did not finish"; status=1; }; \
	done; done; exit $$status

# The extractor refuses wires that miss the swapped cells' pins (RCX-0577) unless it is told to keep them.
compact-check-clock-slew-fails: $(COMPACT_FINAL)/final.odb $(COMPACT_SDC)
	@mkdir -p $(COMPACT_SLEW_DIR)
	sed -f tests/cases/clock_slew_weak_buffers.sed $(COMPACT_FINAL)/final.def > $(COMPACT_SLEW_DIR)/weak.def
	@if $(SLEW_ENV) RVT_VIEWS=1 CORNER=ss MODE=func SDC_FILE=$(COMPACT_DIR)/func.sdc DEF=$(COMPACT_SLEW_DIR)/weak.def \
	    REPORT=$(COMPACT_SLEW_DIR)/weak.rpt EXTRACT_OPTIONS=-allow_connection_faults $(LAYOUT) -exit scripts/clock_slew.tcl \
	    > $(COMPACT_SLEW_DIR)/weak.log 2>&1; then \
	    echo "the clock slew check passed weakened clock buffers"; exit 1; fi
	@grep '^CLOCK_SLEW' $(COMPACT_SLEW_DIR)/weak.log

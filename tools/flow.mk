# TOOLS
# gatesyn synthesizes, laypnr places, eqcheck proves the netlist against the RTL and Poppy simulates in four
# states.
SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>/dev/null | head -1; $(LAYOUT) -version 2>/dev/null | head -1)

# STAGE RUNNER
# Every stage gets its variables on the command line, so that a script reads only what its stamp covers.
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
             SDC_FILE=$(FUNC_SDC) PLACE_DENSITY=$(PLACE_DENSITY)

# SYNTHESIS
$(RESULTS)/synth.v: $(FLOW_DIR)/synth.stamp
	@mkdir -p $(RESULTS) $(REPORTS)/synth $(LOGS)
	$(SYNTHESIS) tools/synth.tcl $(REPORTS)/synth $(P) $(THREADS) $(PLATFORM_DIR) $(FUNC_SDC) $(RTL_FILES) \
	    > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	cp $(REPORTS)/synth/synth.v $@
	@grep 'FLOW-040' $(LOGS)/synth.log

# LAYOUT STAGES
$(RESULTS)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@grep '^FLOORPLAN' $(LOGS)/floorplan.log

$(RESULTS)/pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || { tail -20 $(LOGS)/pdn.log; exit 1; }

$(RESULTS)/place.odb: $(FLOW_DIR)/place.stamp
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/place.tcl > $(LOGS)/place.log 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }
	@cat $(REPORTS)/place_slack.rpt

$(RESULTS)/cts.odb: $(FLOW_DIR)/cts.stamp
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	@cat $(REPORTS)/cts_slack.rpt

$(RESULTS)/groute.odb: $(FLOW_DIR)/groute.stamp
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/global_route.tcl > $(LOGS)/global_route.log 2>&1 || { tail -20 $(LOGS)/global_route.log; exit 1; }
	@grep 'GRT-9038' $(LOGS)/global_route.log | tail -1
	@cat $(REPORTS)/groute_slack.rpt

$(RESULTS)/route.odb: $(FLOW_DIR)/route.stamp
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/route.tcl > $(LOGS)/route.log 2>&1 || { tail -20 $(LOGS)/route.log; exit 1; }
	@grep 'DRT-0199' $(LOGS)/route.log | tail -1

$(RESULTS)/final.odb: $(FLOW_DIR)/final.stamp
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/final.tcl > $(LOGS)/final.log 2>&1 || { tail -20 $(LOGS)/final.log; exit 1; }
	@cat $(REPORTS)/final_slack.rpt

# EQUIVALENCE
# The reference is the RTL as read by synthesis. Scan is proved in the functional mode, so scan_en is held
# low and the scan outputs are taken off both designs. Both designs start from the two resets, and the
# values that the RTL leaves open (x) may take any value. The checker refuses links and inputs in its own
# folder, so it runs in the real build folder with its inputs one level below.
EQUIV_DIR = $(shell readlink -m $(FLOW_DIR))/equivalence
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))
$(EQUIV_DIR)/passed: $(RESULTS)/place.odb scripts/strip_ports.py
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	cd $(EQUIV_DIR) && $(SYNTHESIS) ref --top asity_pdec -G P=$(P) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out -o inputs/reference.v $(abspath $(RTL_FILES)) > reference.log 2>&1
	python3 scripts/strip_ports.py --port scan_out $(RESULTS)/place.v $(EQUIV_DIR)/inputs/netlist.v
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
	    "threads: $(THREADS)" \
	    "hints: ['$(shell readlink -m $(REPORTS))/synth/stages']" \
	    "budget_wall_s: 1800" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }
	@tail -5 $(EQUIV_DIR)/equivalence.log
	touch $@

.PHONY: handoff eqcheck sim-bench sim-four-state check-four-state-fails tools-check
eqcheck: equivalence

# BENCH IN FOUR STATES
# The bench runs on the RTL with the project's own models of the SRAMs and the clock gate.
SIM_MODELS := views/fakeregfile_64x64.v views/fakeram7_256x32.v views/ICGx1_ASAP7_75t_L.sv
SIM_DIR = $(FLOW_DIR)/simulation
$(SIM_DIR)/files.f: FORCE
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

sim-bench: $(SIM_DIR)/files.f
	$(SIMULATOR) sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --seed $(SEED) $(PLUSARGS)

# FOUR-STATE CHECK OF THE FINAL NETLIST
# The final netlist starts from X with the kit's cell models and no timing, and tests/four_state_tb.sv fails
# on any unknown control output once reset has acted. The failing case cuts the driver of reg_ack.
$(SIM_DIR)/netlist.f: $(RESULTS)/final.odb $(KIT_MODELS_LVT)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(KIT_MODELS_LVT) $(SIM_MODELS) $(RESULTS)/final.v tests/four_state_tb.sv > $@

sim-four-state: $(SIM_DIR)/netlist.f
	$(SIMULATOR) sim -f $(SIM_DIR)/netlist.f --top four_state_tb --seed $(SEED) -nospecify > $(SIM_DIR)/four_state.log 2>&1 \
	    || { grep FOUR_STATE $(SIM_DIR)/four_state.log; exit 1; }
	@grep 'FOUR_STATE' $(SIM_DIR)/four_state.log | tail -2

check-four-state-fails: $(SIM_DIR)/netlist.f
	sed -f tests/cases/four_state_cut_ack.sed $(RESULTS)/final.v > $(SIM_DIR)/cut_ack.v
	sed 's|$(RESULTS)/final.v|$(SIM_DIR)/cut_ack.v|' $(SIM_DIR)/netlist.f > $(SIM_DIR)/cut_ack.f
	@if $(SIMULATOR) sim -f $(SIM_DIR)/cut_ack.f --top four_state_tb --seed $(SEED) -nospecify > $(SIM_DIR)/cut_ack.log 2>&1; then \
	    echo "the four-state check passed a netlist with reg_ack undriven"; exit 1; fi
	@grep -q 'FOUR_STATE FAIL' $(SIM_DIR)/cut_ack.log && grep 'FOUR_STATE FAIL' $(SIM_DIR)/cut_ack.log

# TOOL CHECK
tools-check:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(EQUIVALENCE) $(SIMULATOR); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(SYNTHESIS) --version 2>/dev/null | head -1
	@$(LAYOUT) -version 2>/dev/null | head -1
	@$(EQUIVALENCE) --version 2>/dev/null | head -1
	@$(SIMULATOR) --version 2>/dev/null | head -1

# HAND-OFF VIEWS
# GDS, abstract LEF, one Liberty view for each corner, netlist, SPEF and the functional constraints.
HANDOFF_DIR = $(FLOW_DIR)/handoff
handoff: $(RESULTS)/asity_pdec.gds
	@mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(HANDOFF_DIR)/views.sdc
	for corner in ss ff; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) RESULTS_DIR=$(RESULTS) HANDOFF_DIR=$(HANDOFF_DIR) CORNER=$$corner \
	        HANDOFF_SDC=$(HANDOFF_DIR)/views.sdc $(LAYOUT) -exit flow/handoff.tcl > $(LOGS)/handoff_$$corner.log 2>&1 \
	        || { tail -20 $(LOGS)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(RESULTS)/asity_pdec.gds $(HANDOFF_DIR)/
	cp $(RESULTS)/final.spef $(HANDOFF_DIR)/asity_pdec.spef
	cp $(FUNC_SDC) $(HANDOFF_DIR)/asity_pdec_func.sdc
	cp $(SHIFT_SDC) $(HANDOFF_DIR)/asity_pdec_shift.sdc
	@ls $(HANDOFF_DIR)

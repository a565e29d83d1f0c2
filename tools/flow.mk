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

.PHONY: handoff check-handoff check-handoff-fails eqcheck sim-bench sim-four-state check-four-state-fails tools-check
eqcheck: equivalence

# BENCH IN FOUR STATES
# The bench runs on the RTL with the project's own models of the SRAMs and the clock gate.
SIM_MODELS := views/fakeregfile_64x64.v views/fakeram7_256x32.v views/ICGx1_ASAP7_75t_L.sv
SIM_DIR = $(FLOW_DIR)/simulation
SIM_THREADS = --threads $(THREADS) --build-threads $(THREADS)
$(SIM_DIR)/files.f: FORCE
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

sim-bench: $(SIM_DIR)/files.f
	$(SIMULATOR) sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --seed $(SEED) $(SIM_THREADS) $(PLUSARGS)

# FOUR-STATE CHECK OF THE FINAL NETLIST
# The final netlist starts from X with the kit's cell models and no timing, and tests/four_state_tb.sv fails
# on any unknown control output once reset has acted. The failing case cuts the driver of reg_ack.
$(SIM_DIR)/netlist.f: $(BASE_FINAL)/final.odb $(KIT_MODELS_LVT)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(KIT_MODELS_LVT) $(SIM_MODELS) $(BASE_FINAL)/final.v tests/four_state_tb.sv > $@

sim-four-state: $(SIM_DIR)/netlist.f
	$(SIMULATOR) sim -f $(SIM_DIR)/netlist.f --top four_state_tb --seed $(SEED) -nospecify $(SIM_THREADS) \
	    > $(SIM_DIR)/four_state.log 2>&1 \
	    || { grep FOUR_STATE $(SIM_DIR)/four_state.log; exit 1; }
	@grep 'FOUR_STATE' $(SIM_DIR)/four_state.log | tail -2

check-four-state-fails: $(SIM_DIR)/netlist.f
	sed -f tests/cases/four_state_cut_ack.sed $(BASE_FINAL)/final.v > $(SIM_DIR)/cut_ack.v
	sed 's|$(BASE_FINAL)/final.v|$(SIM_DIR)/cut_ack.v|' $(SIM_DIR)/netlist.f > $(SIM_DIR)/cut_ack.f
	@if $(SIMULATOR) sim -f $(SIM_DIR)/cut_ack.f --top four_state_tb --seed $(SEED) -nospecify $(SIM_THREADS) \
	    > $(SIM_DIR)/cut_ack.log 2>&1; then \
	    echo "the four-state check passed a netlist with reg_ack undriven"; exit 1; fi
	@grep -q 'FOUR_STATE FAIL' $(SIM_DIR)/cut_ack.log && grep 'FOUR_STATE FAIL' $(SIM_DIR)/cut_ack.log

# SCAN SHIFT OF THE FINAL NETLIST
SCAN_DIR = $(FLOW_DIR)/checks/scan
$(SCAN_DIR)/netlist.f: $(BASE_FINAL)/final.odb $(KIT_MODELS_LVT) tests/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR)
	@printf '%s\n' $(KIT_MODELS_LVT) $(SIM_MODELS) $(BASE_FINAL)/final.v tests/scan_shift_tb.sv > $@

SCAN_SHIFT = $(SIMULATOR) sim -f $(SCAN_DIR)/netlist.f --top scan_shift_tb --seed $(SEED) -nospecify $(SIM_THREADS)
check-scan-shift: $(SCAN_DIR)/netlist.f
	$(SCAN_SHIFT) +chains=$(RESULTS)/scan_chains.txt > $(SCAN_DIR)/shift.log 2>&1 \
	    || { grep '^SCAN' $(SCAN_DIR)/shift.log | tail -20; exit 1; }
	@grep 'SCAN PASS' $(SCAN_DIR)/shift.log

check-scan-shift-fails: $(SCAN_DIR)/netlist.f $(SCAN_DIR)/wrong_length.txt
	@if $(SCAN_SHIFT) +chains=$(SCAN_DIR)/wrong_length.txt > $(SCAN_DIR)/wrong_length.log 2>&1; then \
	    echo "the shift test passed a wrong chain length"; exit 1; fi
	@grep 'SCAN FAIL' $(SCAN_DIR)/wrong_length.log

# CLOCK SLEW OF THE FINAL LAYOUT
SLEW_DIR = $(FLOW_DIR)/checks/clock_slew
SLEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) LIMIT_PS=$(CLOCK_SLEW_PS)
check-clock-slew: $(BASE_FINAL)/final.odb
	@mkdir -p $(SLEW_DIR)
	@status=0; for mode in $(MODES); do for corner in ss tt ff; do \
	    $(SLEW_ENV) CORNER=$$corner MODE=$$mode SDC_FILE=constraints/$$mode.sdc DEF=$(BASE_FINAL)/final.def \
	        REPORT=$(SLEW_DIR)/$${mode}_$$corner.rpt $(LAYOUT) -exit scripts/clock_slew.tcl \
	        > $(SLEW_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^CLOCK_SLEW' $(SLEW_DIR)/$${mode}_$$corner.log || { echo "clock slew $$mode $$corner did not finish"; status=1; }; \
	done; done; exit $$status

# The extractor refuses wires that miss the swapped cells' pins (RCX-0577) unless it is told to keep them.
check-clock-slew-fails: $(SLEW_DIR)/weak.def
	@if $(SLEW_ENV) CORNER=ss MODE=func SDC_FILE=$(FUNC_SDC) DEF=$(SLEW_DIR)/weak.def REPORT=$(SLEW_DIR)/weak.rpt \
	    EXTRACT_OPTIONS=-allow_connection_faults $(LAYOUT) -exit scripts/clock_slew.tcl > $(SLEW_DIR)/weak.log 2>&1; then \
	    echo "the clock slew check passed weakened clock buffers"; exit 1; fi
	@grep '^CLOCK_SLEW' $(SLEW_DIR)/weak.log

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
# Each revision's views come from its own final database and constraints, into build/handoff/REVISION. The
# Liberty views model the functional mode at SS, TT and FF and the shift, capture and at-speed modes at SS and
# FF, each written in a session of its own from the mode's constraints without their set_driving_cell lines.
# The speed grade's layout holds SLVT cells, and the compact's RVT cells after its power recovery, so their
# sessions and checks also read those views.
# The compact's views name the block asity_pdec_compact, so that a chip can hold it beside a released revision,
# while its layout and sign-off keep asity_pdec. The timing model's writer names the Liberty cell, and a script
# renames the other views after the sessions and prefixes the layout's own GDS cells (vias).
# The kit's extraction rules have one RC model, so the three corners' SPEF files are one extraction, held as
# hard links to one copy.
REVISION ?= base
VIEW_BLOCK := asity_pdec
ifeq ($(REVISION),base)
VIEW_NAME := asity_pdec
VIEW_RESULTS := $(BASE_FINAL)
VIEW_FUNC_SDC := $(FUNC_SDC)
VIEW_SHIFT_SDC := $(SHIFT_SDC)
VIEW_CAPTURE_SDC := constraints/capture.sdc
VIEW_ATSPEED_SDC := constraints/atspeed.sdc
else ifeq ($(REVISION),eco)
VIEW_NAME := asity_pdec_eco
VIEW_RESULTS := $(FLOW_DIR)/eco/repair/results
VIEW_FUNC_SDC := $(FLOW_DIR)/eco/func.sdc
VIEW_SHIFT_SDC := $(FLOW_DIR)/eco/shift.sdc
VIEW_CAPTURE_SDC := $(FLOW_DIR)/eco/capture.sdc
VIEW_ATSPEED_SDC := $(FLOW_DIR)/eco/atspeed.sdc
else ifeq ($(REVISION),1g)
VIEW_NAME := asity_pdec_1g
VIEW_RESULTS := $(FLOW_DIR)/grade/repair/results
VIEW_FUNC_SDC := $(FLOW_DIR)/grade/func.sdc
VIEW_SHIFT_SDC := $(FLOW_DIR)/grade/shift.sdc
VIEW_CAPTURE_SDC := $(FLOW_DIR)/grade/capture.sdc
VIEW_ATSPEED_SDC := $(FLOW_DIR)/grade/atspeed.sdc
VIEW_SLVT := SLVT_VIEWS=1
else ifeq ($(REVISION),compact)
COMPACT_DIR ?= build/flow/compact
COMPACT_FINAL ?= $(COMPACT_DIR)/power/results
VIEW_NAME := asity_pdec_compact
VIEW_BLOCK := asity_pdec_compact
VIEW_RESULTS := $(COMPACT_FINAL)
VIEW_FUNC_SDC := $(COMPACT_DIR)/func.sdc
VIEW_SHIFT_SDC := $(COMPACT_DIR)/shift.sdc
VIEW_CAPTURE_SDC := $(COMPACT_DIR)/capture.sdc
VIEW_ATSPEED_SDC := $(COMPACT_DIR)/atspeed.sdc
VIEW_RVT := RVT_VIEWS=1
VIEW_RENAME_SCRIPT := scripts/rename_views.py
VIEW_RENAME = python3 $(VIEW_RENAME_SCRIPT) --views $(HANDOFF_DIR) --name $(VIEW_NAME) --from asity_pdec --to $(VIEW_BLOCK) \
    $(addprefix --keep-cells-of ,$(GDS_FILES)) --keep 'fake*'
else
$(error REVISION must be base, eco, 1g or compact)
endif
HANDOFF_DIR = build/handoff/$(REVISION)
HANDOFF_WORK = build/handoff/$(REVISION)_work
VIEW_INPUTS := $(addprefix $(VIEW_RESULTS)/,final.odb final.def final.v final.spef $(VIEW_NAME).gds)
VIEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) RESULTS_DIR=$(VIEW_RESULTS) HANDOFF_DIR=$(HANDOFF_DIR) \
           VIEW_NAME=$(VIEW_NAME) BLOCK_NAME=$(VIEW_BLOCK) $(VIEW_SLVT) $(VIEW_RVT)
define view_session
	$(VIEW_ENV) $(2) $(LAYOUT) -exit flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
endef

handoff: $(VIEW_INPUTS) $(VIEW_FUNC_SDC) $(VIEW_SHIFT_SDC) $(VIEW_CAPTURE_SDC) $(VIEW_ATSPEED_SDC) flow/handoff.tcl \
         $(VIEW_RENAME_SCRIPT)
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	grep -v '^set_driving_cell' $(VIEW_FUNC_SDC) > $(HANDOFF_WORK)/func_views.sdc
	grep -v '^set_driving_cell' $(VIEW_SHIFT_SDC) > $(HANDOFF_WORK)/shift_views.sdc
	grep -v '^set_driving_cell' $(VIEW_CAPTURE_SDC) > $(HANDOFF_WORK)/capture_views.sdc
	grep -v '^set_driving_cell' $(VIEW_ATSPEED_SDC) > $(HANDOFF_WORK)/atspeed_views.sdc
	$(call view_session,ss,CORNER=ss VIEW=ss SDC_FILE=$(HANDOFF_WORK)/func_views.sdc)
	$(call view_session,tt,CORNER=tt VIEW=tt SDC_FILE=$(HANDOFF_WORK)/func_views.sdc)
	$(call view_session,ff,CORNER=ff VIEW=ff SDC_FILE=$(HANDOFF_WORK)/func_views.sdc)
	$(call view_session,shift_ss,CORNER=ss VIEW=shift_ss SDC_FILE=$(HANDOFF_WORK)/shift_views.sdc)
	$(call view_session,shift_ff,CORNER=ff VIEW=shift_ff SDC_FILE=$(HANDOFF_WORK)/shift_views.sdc)
	$(call view_session,capture_ss,CORNER=ss VIEW=capture_ss SDC_FILE=$(HANDOFF_WORK)/capture_views.sdc)
	$(call view_session,capture_ff,CORNER=ff VIEW=capture_ff SDC_FILE=$(HANDOFF_WORK)/capture_views.sdc)
	$(call view_session,atspeed_ss,CORNER=ss VIEW=atspeed_ss SDC_FILE=$(HANDOFF_WORK)/atspeed_views.sdc)
	$(call view_session,atspeed_ff,CORNER=ff VIEW=atspeed_ff SDC_FILE=$(HANDOFF_WORK)/atspeed_views.sdc)
	$(call view_session,func,CORNER=ss MODE=func SDC_FILE=$(VIEW_FUNC_SDC))
	$(call view_session,shift,CORNER=ss MODE=shift SDC_FILE=$(VIEW_SHIFT_SDC))
	$(call view_session,capture,CORNER=ss MODE=capture SDC_FILE=$(VIEW_CAPTURE_SDC))
	$(call view_session,atspeed,CORNER=ss MODE=atspeed SDC_FILE=$(VIEW_ATSPEED_SDC))
	cp $(VIEW_RESULTS)/final.spef $(HANDOFF_DIR)/$(VIEW_NAME)_ss.spef
	ln -f $(HANDOFF_DIR)/$(VIEW_NAME)_ss.spef $(HANDOFF_DIR)/$(VIEW_NAME)_tt.spef
	ln -f $(HANDOFF_DIR)/$(VIEW_NAME)_ss.spef $(HANDOFF_DIR)/$(VIEW_NAME)_ff.spef
	cp $(VIEW_RESULTS)/$(VIEW_NAME).gds $(HANDOFF_DIR)/
	$(VIEW_RENAME)
	@ls -l $(HANDOFF_DIR)

# HAND-OFF CHECK
# The views are read back against the revision's DEF and the flat timing of its netlist and SPEF. The
# failing cases pull a pin of the abstract off its edge, lower hold arcs of the functional view at SS and TT
# and of the shift, capture and at-speed views at SS, leave two views out, and give the netlist an RVT cell
# that the base's sessions do not read. The compact's outline and RVT views need pin and name cases of their
# own (compact/checks.mk), which take the place of the pin and RVT cell cases. The speed grade has no cell case,
# because its sessions read LEF views and the linker stops at the RVT cell (ORD-2013), so the check ends
# before it can name the cell.
HANDOFF_CHECK = $(VIEW_SLVT) $(VIEW_RVT) python3 scripts/check_handoff.py --views $(HANDOFF_DIR) --name $(VIEW_NAME) --block $(VIEW_BLOCK) \
    --def $(VIEW_RESULTS)/final.def --layout '$(LAYOUT) -exit' --platform $(PLATFORM_DIR) --threads $(THREADS)
check-handoff: handoff
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/check

.PHONY: handoff-revision-cases
ifeq ($(REVISION),compact)
handoff-revision-cases: compact-handoff-cases
else
handoff-revision-cases: handoff
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/pin_moved --patch tests/cases/handoff_pin_moved.sed --patch-view .lef \
	    --expect-failure "LEF pin edges equal the DEF's"
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/hold_lowered --patch tests/cases/handoff_hold_lowered.sed \
	    --patch-view _ss.lib --expect-failure "ss hold arcs agree with flat timing"
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/tt_hold_lowered --patch tests/cases/handoff_hold_lowered.sed \
	    --patch-view _tt.lib --expect-failure "tt hold arcs agree with flat timing"
ifneq ($(REVISION),1g)
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/rvt_cell --patch tests/cases/handoff_rvt_cell.sed \
	    --patch-view .v --expect-failure "every cell links to a library cell"
endif
endif

# The second --views replaces the first, so the missing case reads a copy of the views without two of them.
check-handoff-fails: handoff handoff-revision-cases
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/shift_hold_lowered --patch tests/cases/handoff_hold_lowered.sed \
	    --patch-view _shift_ss.lib --expect-failure "shift ss hold arcs agree with flat timing"
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/capture_hold_lowered --patch tests/cases/handoff_hold_lowered.sed \
	    --patch-view _capture_ss.lib --expect-failure "capture ss hold arcs agree with flat timing"
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/atspeed_hold_lowered --patch tests/cases/handoff_hold_lowered.sed \
	    --patch-view _atspeed_ss.lib --expect-failure "atspeed ss hold arcs agree with flat timing"
	@rm -rf $(HANDOFF_WORK)/missing_views && mkdir -p $(HANDOFF_WORK)/missing_views
	ln $(HANDOFF_DIR)/* $(HANDOFF_WORK)/missing_views/
	rm $(HANDOFF_WORK)/missing_views/$(VIEW_NAME)_capture_ff.lib $(HANDOFF_WORK)/missing_views/$(VIEW_NAME)_atspeed.sdc
	$(HANDOFF_CHECK) --views $(HANDOFF_WORK)/missing_views --work $(HANDOFF_WORK)/missing_view \
	    --expect-failure "every view present"

# METAL-ONLY ECO RUNNER
# gatesyn synthesizes the patched RTL with the base's script, parameter and constraints, and laypnr applies the
# patch to the shipped compact and routes it. Each step leaves its seconds in the case's times folder for the
# summary. The thread count leaves the netlist as it is, since the unchanged RTL at 4 threads gave the base's
# synth.v byte for byte.

# SYNTHESIS
$(METAL_DIR)/synth.v: $(METAL_DIR)/rtl/patched
	@mkdir -p $(METAL_REPORTS)/synth $(METAL_LOGS) $(METAL_TIMES)
	@date +%s > $(METAL_TIMES)/synthesis.start
	$(SYNTHESIS) tools/synth.tcl $(METAL_REPORTS)/synth $(P) $(METAL_THREADS) $(PLATFORM_DIR) $(FUNC_SDC) $(METAL_RTL) \
	    > $(METAL_LOGS)/synth.log 2>&1 || { tail -20 $(METAL_LOGS)/synth.log; exit 1; }
	cp $(METAL_REPORTS)/synth/synth.v $@
	@echo $$(( $$(date +%s) - $$(cat $(METAL_TIMES)/synthesis.start) )) > $(METAL_TIMES)/synthesis
	@grep 'FLOW-040' $(METAL_LOGS)/synth.log

# MAPPING SYNTHESIS
# The patch search writes the logic that differs as a module of its own and the spare types that are free, and
# gatesyn maps the module onto those types alone. The second call of the search (metal/metal.mk) reads the
# mapped module back, assigns spares and writes patch.json.
FIND_PATCH_LIBS = $(foreach vt,LVT RVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
# A patch cell takes a free spare within this distance of the centroid of the pins it connects to.
METAL_REACH_UM ?= 45
FIND_PATCH_ARGS = --case $(CASE) --new $(METAL_DIR)/synth.v --netlist $(METAL_START)/final.v --def $(METAL_START)/final.def \
    $(addprefix --liberty ,$(FIND_PATCH_LIBS)) --macro-liberty views/fakeregfile_64x64.lib \
    --macro-liberty $(LIB_DIR)/fakeram7_256x32.lib $(addprefix --lef ,$(COMPACT_CELL_LEFS)) \
    --hold scan_en=0 --hold scan_mode=0 --skip-port scan_out --reach $(METAL_REACH_UM) \
    --logic $(METAL_DIR)/map/patch_logic.v --spare-types $(METAL_DIR)/map/spare_types.txt
$(METAL_DIR)/map/mapped.v: $(METAL_DIR)/patch.stamp tools/metal_map.tcl
	@rm -rf $(@D) && mkdir -p $(@D) $(METAL_LOGS) $(METAL_TIMES)
	@date +%s > $(METAL_TIMES)/patch.start
	python3 metal/find_patch.py $(FIND_PATCH_ARGS) > $(METAL_LOGS)/find_patch_logic.log 2>&1 \
	    || { tail -20 $(METAL_LOGS)/find_patch_logic.log; exit 1; }
	$(SYNTHESIS) tools/metal_map.tcl $(@D) $(PLATFORM_DIR) $(@D)/spare_types.txt $(@D)/patch_logic.v \
	    > $(METAL_LOGS)/metal_map.log 2>&1 || { tail -20 $(METAL_LOGS)/metal_map.log; rm -f $@; exit 1; }

# REWIRE AND ROUTE
# A patch handed in by a test skips synthesis and the patch search, whose times then stay out of the sum. After
# the rewire, each round of the slew repair is a session of its own, until one finds no net to split and writes
# the final rows.
METAL_TIMED = $(if $(filter $(METAL_DIR)/patch.json,$(PATCH_JSON)),synthesis patch) layout
# A failed step removes the database, so that the next call runs the stage again.
$(METAL_RESULTS)/final.odb: $(METAL_DIR)/rewire.stamp
	@mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS) $(METAL_TIMES)
	@date +%s > $(METAL_TIMES)/layout.start
	$(METAL_ENV) START_RESULTS=$(METAL_START) RESULTS_DIR=$(METAL_RESULTS) REPORTS_DIR=$(METAL_REPORTS) \
	    FUNC_SDC=$(METAL_DIR)/func.sdc SHIFT_SDC=$(METAL_DIR)/shift.sdc PATCH_JSON=$(PATCH_JSON) \
	    $(LAYOUT) -exit metal/rewire.tcl > $(METAL_LOGS)/rewire.log 2>&1 \
	    || { grep -m1 -B2 '^Error' $(METAL_LOGS)/rewire.log || tail -20 $(METAL_LOGS)/rewire.log; rm -f $@; exit 1; }
	@round=1; while true; do \
	    echo "slew round $$round: $(METAL_LOGS)/final_timing_$$round.log"; \
	    $(METAL_ENV) RESULTS_DIR=$(METAL_RESULTS) REPORTS_DIR=$(METAL_REPORTS) FUNC_SDC=$(METAL_DIR)/func.sdc \
	        SHIFT_SDC=$(METAL_DIR)/shift.sdc SLEW_ROUND=$$round SLEW_ROUNDS=$(METAL_SLEW_ROUNDS) \
	        $(LAYOUT) -exit metal/final_timing.tcl > $(METAL_LOGS)/final_timing_$$round.log 2>&1 \
	        || { grep -m1 -B2 '^Error' $(METAL_LOGS)/final_timing_$$round.log \
	            || tail -20 $(METAL_LOGS)/final_timing_$$round.log; rm -f $@; exit 1; }; \
	    grep -qx final $(METAL_REPORTS)/metal_slew_state.txt && break; \
	    round=$$((round + 1)); \
	done
	python3 metal/layer_changes.py --start $(METAL_START)/final.def --final $(METAL_RESULTS)/final.def \
	    >> $(METAL_REPORTS)/metal_summary.rpt || { rm -f $@; exit 1; }
	@echo $$(( $$(date +%s) - $$(cat $(METAL_TIMES)/layout.start) )) > $(METAL_TIMES)/layout
	@{ printf 'stage run time:'; total=0; for step in $(METAL_TIMED); do \
	    seconds=$$(cat $(METAL_TIMES)/$$step); total=$$((total + seconds)); printf ' %s %s s,' $$step $$seconds; done; \
	    echo " $$total s in all, layout at $(METAL_THREADS) threads"; } >> $(METAL_REPORTS)/metal_summary.rpt

# FAILING CASE
# The stage must refuse a patch that names one spare twice and a tie cell, before it changes anything.
METAL_FAILS_DIR = build/metal/checks/busy_spare
metal-rewire-fails: $(METAL_START)/final.odb $(METAL_SDC_DIR)/func.sdc $(METAL_SDC_DIR)/shift.sdc
	@mkdir -p $(METAL_FAILS_DIR)
	@if $(METAL_ENV) START_RESULTS=$(METAL_START) RESULTS_DIR=$(METAL_FAILS_DIR) REPORTS_DIR=$(METAL_FAILS_DIR) \
	    FUNC_SDC=$(METAL_SDC_DIR)/func.sdc SHIFT_SDC=$(METAL_SDC_DIR)/shift.sdc PATCH_JSON=tests/cases/metal_busy_spare.json \
	    $(LAYOUT) -exit metal/rewire.tcl > $(METAL_FAILS_DIR)/rewire.log 2>&1; then \
	    echo "the stage took a patch that names a spare twice and a tie cell"; exit 1; fi
	@grep -o "the patch can't be applied: spare_000_00 is named twice; spare_000_tie is a tie cell" $(METAL_FAILS_DIR)/rewire.log
	@test ! -f $(METAL_FAILS_DIR)/final.odb

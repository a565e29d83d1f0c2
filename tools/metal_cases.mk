# CASE BENCH
# Every run of the case's design.json on the patched RTL, in four states as sim-bench runs the bench, and with
# the bench's timescale from design.json, without which the reset runs see their edges land on clock edges.
# A run passes when its last line is BENCH PASS.
CASE_TIMESCALE = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')
CASE_SIM = $(SIMULATOR) sim --seed $(SEED) $(SIM_THREADS) --timescale $(CASE_TIMESCALE)
CASE_GATE_MODELS = $(KIT_MODELS_LVT) $(KIT_MODELS_RVT)

$(METAL_DIR)/bench/files.f: metal-case-files
	@mkdir -p $(@D)
	@printf '%s\n' $(CASE_RTL) $(SIM_MODELS) $(CASE_BENCH) > $@

metal-case-bench: $(METAL_DIR)/bench/files.f $(METAL_DIR)/bench/runs.txt
	@failed=0; while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	    $(CASE_SIM) -f $< --top $(BENCH_TOP) $$args > $(METAL_DIR)/bench/$$name.log 2>&1; \
	    if [ "$$(tail -1 $(METAL_DIR)/bench/$$name.log)" = "BENCH PASS" ]; then echo "$$args: BENCH PASS"; \
	    else echo "$$args: $$(grep -m1 -E '^(FAIL|BENCH FAIL)' $(METAL_DIR)/bench/$$name.log || tail -1 $(METAL_DIR)/bench/$$name.log)"; \
	        failed=$$((failed + 1)); fi; \
	done < $(METAL_DIR)/bench/runs.txt; \
	if [ $$failed -gt 0 ]; then echo "$$failed runs of the $(CASE) bench failed"; exit 1; fi

# CASE BENCH ON THE UNCHANGED COMPACT
# The shipped final netlist runs from X with the kit's cell models and no timing, and each run in
# CASE_FAILING_RUNS must end in BENCH FAIL. The gate-level retry run takes over an hour, so the runs in
# CASE_FAILING_RTL_RUNS go on the unchanged RTL instead, which the compact's own equivalence check ties to
# the shipped netlist. The first failures of each run are shown.
CASE_FAILING_RUNS ?= +test=regs
CASE_FAILING_RTL_RUNS ?= +test=retry
$(METAL_DIR)/unchanged/gates.f: metal-case-files $(CASE_GATE_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(CASE_GATE_MODELS) $(SIM_MODELS) $(METAL_SHIPPED)/final.v $(CASE_BENCH) > $@

$(METAL_DIR)/unchanged/rtl.f: metal-case-files
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(CASE_BENCH) > $@

define case_expect_failure
	log=$(METAL_DIR)/unchanged/$(2)-$${args#+test=}.log; \
	$(CASE_SIM) $(3) -f $(METAL_DIR)/unchanged/$(2).f --top $(BENCH_TOP) $$args > $$log 2>&1; \
	if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "$$args: the $(CASE) bench passed on the unchanged $(1)"; exit 1; fi; \
	if ! grep -q '^BENCH FAIL' $$log; then echo "$$args: the run on the unchanged $(1) ended without a verdict"; tail -5 $$log; exit 1; fi; \
	echo "$$args on the unchanged $(1):"; grep -m4 '^FAIL' $$log | cut -c1-200; grep '^BENCH FAIL' $$log
endef

metal-case-bench-fails: $(METAL_DIR)/unchanged/gates.f $(METAL_DIR)/unchanged/rtl.f
	@for args in $(CASE_FAILING_RUNS); do $(call case_expect_failure,compact netlist,gates,-nospecify); done
	@for args in $(CASE_FAILING_RTL_RUNS); do $(call case_expect_failure,RTL,rtl,); done

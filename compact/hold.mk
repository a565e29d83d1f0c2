# HOLD PATHS OF THE BASE
# The base's hold-critical ends are sorted by class under the ECO revision's constraints, first on the tree as
# the clock stage builds it before any hold repair, then on the routed layout, whose hold cells are charged to
# the ends they pad. The tree comes from the clock stage's own script cut before its repair.
HOLD_DIR = $(FLOW_DIR)/checks/hold
HOLD_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS)
HOLD_MARGIN_PS := 20

$(HOLD_DIR)/tree.odb: $(RESULTS)/place.odb flow/setup.tcl flow/cts.tcl $(ECO_DIR)/func.sdc
	@mkdir -p $(HOLD_DIR)
	sed '/^# CONSTRAINTS AFTER THE TREE$$/,$$d' flow/cts.tcl > $(HOLD_DIR)/tree.tcl
	echo 'write_db $$::env(HOLD_DIR)/tree.odb' >> $(HOLD_DIR)/tree.tcl
	$(HOLD_ENV) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(HOLD_DIR) SDC_FILE=$(ECO_DIR)/func.sdc HOLD_DIR=$(HOLD_DIR) \
	    $(LAYOUT) -exit $(HOLD_DIR)/tree.tcl > $(HOLD_DIR)/tree.log 2>&1 || { tail -20 $(HOLD_DIR)/tree.log; exit 1; }

# One session for each mode and layout; the window keeps the routed ends that met only with padding.
define hold_rows
	$(HOLD_ENV) DB=$(1) $(2) SDC_FILE=$(ECO_DIR)/$(3).sdc MODE=$(3) WINDOW_PS=$(4) ROWS=$(HOLD_DIR)/$(5)_$(3).tsv $(6) \
	    $(LAYOUT) -exit scripts/hold_paths.tcl > $(HOLD_DIR)/$(5)_$(3).log 2>&1 || { tail -20 $(HOLD_DIR)/$(5)_$(3).log; exit 1; }
	@grep -q '^HOLD_PATHS done' $(HOLD_DIR)/$(5)_$(3).log
endef

hold-paths: $(HOLD_DIR)/tree.odb $(RESULTS)/final.odb $(ECO_SDC) scripts/hold_paths.tcl scripts/hold_paths.py
	$(call hold_rows,$(HOLD_DIR)/tree.odb,,func,30,tree,SETUP_ROWS=$(HOLD_DIR)/tree_setup.tsv)
	$(call hold_rows,$(HOLD_DIR)/tree.odb,,shift,30,tree,)
	$(call hold_rows,$(RESULTS)/final.odb,SPEF=$(RESULTS)/final.spef,func,300,final,CELLS=$(HOLD_DIR)/final_cells.tsv SETUP_ROWS=$(HOLD_DIR)/final_setup.tsv)
	$(call hold_rows,$(RESULTS)/final.odb,SPEF=$(RESULTS)/final.spef,shift,300,final,)
	python3 scripts/hold_paths.py --before $(HOLD_DIR)/tree_func.tsv $(HOLD_DIR)/tree_shift.tsv \
	    --routed $(HOLD_DIR)/final_func.tsv $(HOLD_DIR)/final_shift.tsv --cells $(HOLD_DIR)/final_cells.tsv \
	    --setup $(HOLD_DIR)/tree_setup.tsv $(HOLD_DIR)/final_setup.tsv --margin $(HOLD_MARGIN_PS) > $(HOLD_DIR)/hold_paths.rst
	@grep -h '^CLOCK_LATENCY' $(HOLD_DIR)/tree_func.log $(HOLD_DIR)/final_func.log
	@cat $(HOLD_DIR)/hold_paths.rst

.PHONY: hold-paths

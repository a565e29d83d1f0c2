# METAL-ONLY ECO
# A logic fix to the shipped compact derivative is made on its spare cells, in metal and vias only. Each RTL
# change is a case, tests/cases/CASE.patch, built in a folder of its own. METAL_START names the shipped results
# that the stage reads, and METAL_SDC_DIR their constraints, which lie beside the results in a copied release
# and one level up in the build.
CASE ?=
PATCH = tests/cases/$(CASE).patch
METAL_THREADS ?= 4
# Rounds of the slew repair: each splits the nets over the aim and routes them again.
METAL_SLEW_ROUNDS ?= 3
METAL_START ?= $(COMPACT_FINAL)
METAL_SDC_DIR ?= $(if $(wildcard $(METAL_START)/func.sdc),$(METAL_START),$(COMPACT_DIR))
METAL_DIR ?= build/metal/$(CASE)
METAL_RESULTS = $(METAL_DIR)/results
METAL_REPORTS = $(METAL_DIR)/reports
METAL_LOGS = $(METAL_DIR)/logs
METAL_RTL = $(addprefix $(METAL_DIR)/,$(RTL_FILES))
METAL_TIMES = $(METAL_LOGS)/times
METAL_SDC = $(foreach mode,$(MODES),$(METAL_DIR)/$(mode).sdc)
# A test may hand the stage a patch of its own and skip synthesis and the patch search.
PATCH_JSON ?= $(METAL_DIR)/patch.json
METAL_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(METAL_THREADS)
PATCH_SCRIPTS = $(filter-out metal/layer_changes.py,$(wildcard metal/*.py))
METAL_SCRIPTS := flow/setup.tcl scripts/rvt_views.tcl eco/timing.tcl eco/held_route.tcl metal/rewire.tcl \
    metal/edits.tcl metal/summary.tcl metal/final_timing.tcl metal/slew_repair.tcl views/fakeregfile_64x64.lib

include tools/metal.mk

.PHONY: metal-eco metal-signoff metal-checks metal-check-routes metal-check-ndr metal-rewire-fails metal-slew-fails \
    metal-case-name

metal-case-name:
	@test -n "$(CASE)" || { echo "METAL give the case: make metal-eco CASE=name (tests/cases/name.patch)"; exit 1; }
	@test -f $(PATCH) || test "$(PATCH_JSON)" != "$(METAL_DIR)/patch.json" || { echo "METAL no $(PATCH)"; exit 1; }

# CONTENT STAMPS
# The patched RTL follows from the released RTL and the patch, so both stand for it in the synthesis stamp.
$(METAL_DIR)/synth.stamp: metal-case-name FORCE
	$(call content_stamp,tools/synth.tcl $(FUNC_SDC) views/fakeregfile_64x64.lib $(RTL_FILES) $(PATCH),P=$(P))
$(METAL_DIR)/patch.stamp: $(METAL_DIR)/synth.v $(METAL_START)/final.odb FORCE
	$(call content_stamp,$(METAL_DIR)/synth.v $(METAL_START)/final.v $(METAL_START)/final.def $(PATCH_SCRIPTS) \
	    tools/metal_map.tcl,reach=$(METAL_REACH_UM))
$(METAL_DIR)/rewire.stamp: $(PATCH_JSON) $(METAL_START)/final.odb $(METAL_SDC) FORCE
	$(call content_stamp,$(PATCH_JSON) $(METAL_START)/final.def $(METAL_START)/final.spef $(METAL_START)/scan_chains.txt \
	    $(METAL_DIR)/func.sdc $(METAL_DIR)/shift.sdc $(METAL_SCRIPTS) metal/layer_changes.py eco/route_changes.py,threads=$(METAL_THREADS) slew_rounds=$(METAL_SLEW_ROUNDS))
$(METAL_DIR)/gds.stamp: $(METAL_RESULTS)/final.odb FORCE
	$(call content_stamp,$(METAL_RESULTS)/final.def scripts/merge_gds.py,$(GDS_FILES) $(RVT_GDS))

# PATCHED RTL
$(METAL_DIR)/rtl/patched: $(METAL_DIR)/synth.stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(RTL_FILES) $(@D)/
	patch -s -p1 --no-backup-if-mismatch -d $(METAL_DIR) < $(PATCH)
	@touch $@

# PATCH SEARCH
# The logic that differs from the shipped netlist, mapped onto the spares' types and assigned to free spares by
# distance. A shortage stops here with its message and leaves no patch.
$(METAL_DIR)/patch.json: $(METAL_DIR)/map/mapped.v
	@rm -f $@
	@mkdir -p $(METAL_REPORTS)
	python3 metal/find_patch.py $(FIND_PATCH_ARGS) --mapped $< --out $@ --summary $(METAL_REPORTS)/find_patch.rpt \
	    > $(METAL_LOGS)/find_patch.log 2>&1 \
	    || { grep -A20 '^spare shortage' $(METAL_LOGS)/find_patch.log || tail -20 $(METAL_LOGS)/find_patch.log; rm -f $@; exit 1; }
	@echo $$(( $$(date +%s) - $$(cat $(METAL_TIMES)/patch.start) )) > $(METAL_TIMES)/patch

# CONSTRAINTS
# The compact's four copies, rewritten only when their content changes.
$(METAL_DIR)/%.sdc: $(METAL_SDC_DIR)/%.sdc
	@mkdir -p $(@D)
	@if ! cmp -s $< $@; then cp $< $@; fi

# GDS
$(METAL_RESULTS)/asity_pdec_compact.gds: $(METAL_DIR)/gds.stamp
	$(PYTHON_EXE) scripts/merge_gds.py --def $(METAL_RESULTS)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS) $(RVT_LEF)) $(addprefix --gds ,$(GDS_FILES) $(RVT_GDS)) --allow-empty 'fake*' --out $@

metal-eco: metal-case-name $(METAL_RESULTS)/asity_pdec_compact.gds $(METAL_SDC)
	@cat $(METAL_REPORTS)/metal_summary.rpt

# ROUTE CHECK
# Every net whose wiring differs from the shipped layout's must be one that the stage lists as routed.
metal-check-routes: metal-case-name $(METAL_RESULTS)/final.odb
	python3 eco/route_changes.py --base $(METAL_START)/final.def --revision $(METAL_RESULTS)/final.def \
	    --routed $(METAL_REPORTS)/metal_routed_nets.rpt --report $(METAL_REPORTS)/metal_routes.rpt

# Held nets with a non-default rule keep their spacing to every wire that the stage routed.
metal-check-ndr: metal-case-name $(METAL_RESULTS)/final.odb
	python3 eco/check_ndr_spacing.py --def $(METAL_RESULTS)/final.def \
	    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --routed $(METAL_REPORTS)/metal_routed_nets.rpt \
	    --report $(METAL_REPORTS)/metal_ndr_spacing.rpt

metal-checks: metal-check-routes metal-check-ndr

# The stage must stop on data pins over the slew limit: the passing case with no round of the slew repair.
METAL_SLEW_CASE ?= retry_short
METAL_SLEW_DIR = build/metal/checks/slew_off
metal-slew-fails:
	@mkdir -p $(METAL_SLEW_DIR)
	@if $(MAKE) --no-print-directory metal-eco CASE=$(METAL_SLEW_CASE) METAL_DIR=$(METAL_SLEW_DIR) METAL_SLEW_ROUNDS=0 \
	    > $(METAL_SLEW_DIR)/stage.log 2>&1; then \
	    echo "the stage passed $(METAL_SLEW_CASE) with no slew repair"; exit 1; fi
	@grep -o "the metal-only ECO misses: [0-9]* data pins over [0-9]* ps after 0 rounds" $(METAL_SLEW_DIR)/stage.log
	@test ! -f $(METAL_SLEW_DIR)/results/final.odb

# SIGN-OFF
# The case's own configuration holds the frozen table against the shipped compact and the changed RTL. Its
# [vars] name the shipped results and the case folder, and are set here to the stage's own.
metal-signoff: metal-eco $(RAM_LIB)
	signoff run tests/cases/$(CASE).toml -D shipped=$(METAL_START) -D folder=$(METAL_DIR) --out $(METAL_DIR)/signoff \
	    $(SIGNOFF_FLAGS)

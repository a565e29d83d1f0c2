# COMPACT DERIVATIVE CHECKS
# The checks read the compact's shipped results and its patched constraints, so COMPACT_DIR may name another build.
COMPACT_DIR ?= build/flow/compact
COMPACT_FINAL ?= $(COMPACT_DIR)/power/results
COMPACT_CHECK_DIR = $(COMPACT_DIR)/checks

# RVT VIEWS
# The recovered layout holds RVT cells, so its proofs read the RVT libraries and its simulations the kit's own
# models, whose cells are RVT.
RVT_LIBS := $(foreach group,INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz \
    AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))
KIT_MODELS_RVT := $(FLOW_DIR)/checks/cells_rvt.v
$(KIT_MODELS_RVT): $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) scripts/kit_models.awk
	@mkdir -p $(@D)
	cat $(filter %.v,$^) | awk -f scripts/kit_models.awk > $@

include tools/compact_checks.mk

COMPACT_CHECKS := compact-check-floorplan compact-equivalence compact-check-scan-shift compact-four-state compact-check-clock-slew \
    compact-check-vt compact-check-hold-share compact-check-utilisation compact-check-integration compact-check-handoff \
    compact-test-mode-timing compact-check-spares
COMPACT_CHECKS_FAIL := compact-check-floorplan-fails compact-equivalence-fails compact-check-scan-shift-fails compact-four-state-fails \
    compact-check-clock-slew-fails compact-check-vt-fails compact-check-hold-share-fails \
    compact-check-utilisation-fails compact-check-integration-fails compact-check-handoff-fails compact-check-spares-fails
.PHONY: $(COMPACT_CHECKS) $(COMPACT_CHECKS_FAIL) compact-checks compact-checks-fails compact-signoff

# VT SHARE
compact-check-vt: $(COMPACT_FINAL)/final.odb
	python3 scripts/check_cells.py vt --def $(COMPACT_FINAL)/final.def

# The base's case turns only LVT cells to SLVT, which after the power recovery leaves under 15% SLVT here, so
# the compact's own case turns the RVT cells too.
compact-check-vt-fails: $(COMPACT_FINAL)/final.odb
	@mkdir -p $(COMPACT_CHECK_DIR)
	sed -f tests/cases/compact_vt_all_slvt.sed $(COMPACT_FINAL)/final.def > $(COMPACT_CHECK_DIR)/all_slvt.def
	! python3 scripts/check_cells.py vt --def $(COMPACT_CHECK_DIR)/all_slvt.def

# HOLD-BUFFER SHARE
compact-check-hold-share: $(COMPACT_FINAL)/final.odb
	python3 scripts/cell_breakdown.py hold-share --def $(COMPACT_FINAL)/final.def $(addprefix --lef ,$(COMPACT_CELL_LEFS)) \
	    --limit $(HOLD_SHARE_LIMIT)

compact-check-hold-share-fails: $(COMPACT_FINAL)/final.odb
	@mkdir -p $(COMPACT_CHECK_DIR)
	sed -f tests/cases/hold_share_renamed_buffers.sed $(COMPACT_FINAL)/final.def > $(COMPACT_CHECK_DIR)/renamed_buffers.def
	@if python3 scripts/cell_breakdown.py hold-share --def $(COMPACT_CHECK_DIR)/renamed_buffers.def \
	    $(addprefix --lef ,$(COMPACT_CELL_LEFS)) --limit $(HOLD_SHARE_LIMIT) > $(COMPACT_CHECK_DIR)/renamed_buffers.log 2>&1; then \
	    echo "the hold share check passed a layout of renamed repair buffers"; exit 1; fi
	@grep '^FAIL hold-share' $(COMPACT_CHECK_DIR)/renamed_buffers.log

# SPARE CELLS
# Spares by type with their shares and reach, read from the shipped DEF and netlist and the chain record. The
# failing case moves a spare buffer's input pin on its tie net to the buffer's output.
COMPACT_SPARES_CHECK = python3 scripts/check_spares.py --netlist $(COMPACT_FINAL)/final.v \
    --chains $(COMPACT_FINAL)/scan_chains.txt $(addprefix --lef ,$(COMPACT_CELL_LEFS)) --clusters $(COMPACT_SPARE_CLUSTERS)
compact-check-spares: $(COMPACT_FINAL)/final.odb
	$(COMPACT_SPARES_CHECK) --def $(COMPACT_FINAL)/final.def

compact-check-spares-fails: $(COMPACT_FINAL)/final.odb
	@mkdir -p $(COMPACT_CHECK_DIR)
	sed -f tests/cases/spares_output_tied.sed $(COMPACT_FINAL)/final.def > $(COMPACT_CHECK_DIR)/output_tied.def
	@if $(COMPACT_SPARES_CHECK) --def $(COMPACT_CHECK_DIR)/output_tied.def > $(COMPACT_CHECK_DIR)/output_tied.log 2>&1; then \
	    echo "the spare check passed a spare output on its tie net"; exit 1; fi
	@grep '^FAIL spares' $(COMPACT_CHECK_DIR)/output_tied.log
	@grep -c 'spare_010_03/[AY]' $(COMPACT_CHECK_DIR)/output_tied.log

# UTILISATION
# The base's netlist (6,994 um2) and the macros (4,916 um2) fill 52.8% of the compact's core of 190.728 x
# 118.260 um. The routed layout keeps the base's bound.
COMPACT_START_PCT := 52.8
COMPACT_FINAL_MAX_PCT := 65
COMPACT_UTILISATION = python3 scripts/check_cells.py utilisation --synth $(RESULTS)/synth.v $(addprefix --lef ,$(COMPACT_CELL_LEFS)) \
    --start $(COMPACT_START_PCT) --final-max $(COMPACT_FINAL_MAX_PCT)
compact-check-utilisation: $(COMPACT_FINAL)/final.odb
	$(COMPACT_UTILISATION) --def $(COMPACT_FINAL)/final.def

compact-check-utilisation-fails: $(COMPACT_FINAL)/final.odb
	@mkdir -p $(COMPACT_CHECK_DIR)
	sed -f tests/cases/utilisation_lost_rows.sed $(COMPACT_FINAL)/final.def > $(COMPACT_CHECK_DIR)/lost_rows.def
	! $(COMPACT_UTILISATION) --def $(COMPACT_CHECK_DIR)/lost_rows.def

# INTEGRATION NOTES
# The compact's own blocks of the integration notes against its final layout. The failing case moves llr_valid
# to the east edge, and passes only on a difference that shows the pin there.
COMPACT_INTEGRATION_DIR = $(COMPACT_CHECK_DIR)/integration
COMPACT_INTEGRATION_INPUTS = --chains $(COMPACT_FINAL)/scan_chains.txt --power signoff/asity_pdec_compact.toml \
    --revision compact --check doc/integration.rst
compact-check-integration: $(COMPACT_FINAL)/final.odb
	python3 scripts/pin_tables.py --def $(COMPACT_FINAL)/final.def $(COMPACT_INTEGRATION_INPUTS)

compact-check-integration-fails: $(COMPACT_FINAL)/final.odb
	@mkdir -p $(COMPACT_INTEGRATION_DIR)
	sed -f tests/cases/compact_integration_pin_moved.sed $(COMPACT_FINAL)/final.def > $(COMPACT_INTEGRATION_DIR)/pin_moved.def
	@if python3 scripts/pin_tables.py --def $(COMPACT_INTEGRATION_DIR)/pin_moved.def $(COMPACT_INTEGRATION_INPUTS) \
	    > $(COMPACT_INTEGRATION_DIR)/pin_moved.log 2>&1; then \
	    echo "the integration check passed a moved pin"; exit 1; fi
	@grep '^+``llr_valid``' $(COMPACT_INTEGRATION_DIR)/pin_moved.log
	@grep 'PIN TABLES differ' $(COMPACT_INTEGRATION_DIR)/pin_moved.log

# HAND-OFF
# The views are written and read back as for the other revisions. The base's pin case names the base's die
# width, so the compact's own case moves the pin to a place that no outline has on its edge. The hold case runs
# on the functional views at SS and TT, and the last case gives the abstract back the layout's block name.
compact-check-handoff:
	$(MAKE) --no-print-directory check-handoff REVISION=compact

compact-check-handoff-fails:
	$(MAKE) --no-print-directory check-handoff-fails REVISION=compact

ifeq ($(REVISION),compact)
.PHONY: compact-handoff-cases
compact-handoff-cases: handoff
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/pin_moved --patch tests/cases/compact_handoff_pin_moved.sed \
	    --patch-view .lef --expect-failure "LEF pin edges equal the DEF's"
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/hold_lowered --patch tests/cases/handoff_hold_lowered.sed \
	    --patch-view _ss.lib --expect-failure "ss hold arcs agree with flat timing"
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/tt_hold_lowered --patch tests/cases/handoff_hold_lowered.sed \
	    --patch-view _tt.lib --expect-failure "tt hold arcs agree with flat timing"
	$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/old_name --patch tests/cases/compact_handoff_old_name.sed \
	    --patch-view .lef --expect-failure "every view names the block"
endif

# ALL CHECKS
# Every check runs even when an earlier one fails, and the target fails at the end.
compact-checks:
	@status=0; \
	for check in $(COMPACT_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; done; \
	exit $$status

compact-checks-fails: $(COMPACT_CHECKS_FAIL)

# SIGN-OFF
# The frozen table starts from the base's final DEF, so the base is built first.
compact-signoff: compact-gds $(RAM_LIB) $(RESULTS)/final.odb $(COMPACT_SDC)
	@status=0; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	signoff run signoff/asity_pdec_compact.toml -D compact=$(COMPACT_DIR) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# TEST MODE TIMING
# The stuck-at capture mode of each design on its final layout and SPEF, with its own capture constraints, one
# corner a session. The sign-off times the same mode at every corner. These sessions give the scan-enable and
# gating figures on their own and the crossings' hold with both domains pulsing, which the sign-off does not time.
TEST_MODE_CORNERS := ss tt ff
TEST_MODE_DIR = $(FLOW_DIR)/checks/test_modes
COMPACT_TEST_MODE_DIR = $(COMPACT_DIR)/checks/test_modes
TEST_MODE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS)

# Arguments: design, final results folder, capture constraints, work folder, extra views
define test_mode_timing
	@mkdir -p $(4)
	@status=0; for corner in $(TEST_MODE_CORNERS); do \
	    $(TEST_MODE_ENV) $(5) DESIGN=$(1) CORNER=$$corner SDC_FILE=$(3) DEF=$(2)/final.def SPEF=$(2)/final.spef \
	        REPORT=$(4)/$$corner.rpt $(LAYOUT) -exit scripts/test_mode_timing.tcl > $(4)/$$corner.log 2>&1 || status=1; \
	    grep '^TEST_MODE' $(4)/$$corner.log; \
	    grep -q '^TEST_MODE_TIMING' $(4)/$$corner.log \
	        || { tail -3 $(4)/$$corner.log; echo "test mode timing $(1) $$corner did not finish"; status=1; }; \
	done; exit $$status
endef

.PHONY: test-mode-timing eco-test-mode-timing grade-test-mode-timing compact-test-mode-timing test-mode-timing-fails

test-mode-timing: $(BASE_FINAL)/final.odb constraints/capture.sdc scripts/test_mode_timing.tcl
	$(call test_mode_timing,asity_pdec,$(BASE_FINAL),constraints/capture.sdc,$(TEST_MODE_DIR)/base,)

eco-test-mode-timing: $(ECO_FINAL)/final.odb $(ECO_DIR)/capture.sdc scripts/test_mode_timing.tcl
	$(call test_mode_timing,asity_pdec_eco,$(ECO_FINAL),$(ECO_DIR)/capture.sdc,$(TEST_MODE_DIR)/eco,)

grade-test-mode-timing: $(GRADE_FINAL)/final.odb $(GRADE_DIR)/capture.sdc scripts/test_mode_timing.tcl
	$(call test_mode_timing,asity_pdec_1g,$(GRADE_FINAL),$(GRADE_DIR)/capture.sdc,$(TEST_MODE_DIR)/grade,SLVT_VIEWS=1)

compact-test-mode-timing: $(COMPACT_FINAL)/final.odb $(COMPACT_DIR)/capture.sdc scripts/test_mode_timing.tcl
	$(call test_mode_timing,asity_pdec_compact,$(COMPACT_FINAL),$(COMPACT_DIR)/capture.sdc,$(COMPACT_TEST_MODE_DIR),RVT_VIEWS=1)

# The failing case holds scan_en by case analysis, so that no enable pin has a timed path.
TEST_MODE_HELD_DIR = $(TEST_MODE_DIR)/scan_en_held
test-mode-timing-fails: $(BASE_FINAL)/final.odb constraints/capture.sdc tests/cases/test_mode_scan_en_held.sed
	@mkdir -p $(TEST_MODE_HELD_DIR)
	sed -f tests/cases/test_mode_scan_en_held.sed constraints/capture.sdc > $(TEST_MODE_HELD_DIR)/capture.sdc
	@if $(TEST_MODE_ENV) DESIGN=asity_pdec CORNER=ss SDC_FILE=$(TEST_MODE_HELD_DIR)/capture.sdc \
	    DEF=$(BASE_FINAL)/final.def SPEF=$(BASE_FINAL)/final.spef REPORT=$(TEST_MODE_HELD_DIR)/ss.rpt \
	    $(LAYOUT) -exit scripts/test_mode_timing.tcl > $(TEST_MODE_HELD_DIR)/ss.log 2>&1; then \
	    echo "the test mode timing passed capture constraints with scan_en held"; exit 1; fi
	@grep '^TEST_MODE_TIMING asity_pdec ss FAIL: \([0-9]*\) of \1 scan flop enable pins have no setup or hold path' \
	    $(TEST_MODE_HELD_DIR)/ss.log

# PIN REPAIR
# Each shipped revision's final layout is its routed layout after eco/pin_repair.tcl, a metal-only change that
# routes again from M2 every net whose own M1 wire crosses one of its cell pins. The layout before the repair
# stays a stage of its own: the base's final stage, the ECO's rounds and the grade's swap write it as before.
REPAIR_THREADS ?= $(THREADS)
REPAIR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(REPAIR_THREADS)
REPAIR_SCRIPTS := flow/setup.tcl eco/timing.tcl eco/held_route.tcl eco/pin_repair.tcl scripts/slvt_views.tcl \
    views/fakeregfile_64x64.lib

include tools/repair.mk

$(eval $(call repair_stage,$(RESULTS),$(FLOW_DIR)/repair,$(FUNC_SDC),$(SHIFT_SDC),))
$(eval $(call repair_stage,$(ECO_RESULTS),$(ECO_DIR)/repair,$(ECO_DIR)/func.sdc,$(ECO_DIR)/shift.sdc,))
$(eval $(call repair_stage,$(GRADE_RESULTS),$(GRADE_DIR)/repair,$(GRADE_DIR)/func.sdc,$(GRADE_DIR)/shift.sdc,SLVT_VIEWS=1))

.PHONY: eco-repair grade-repair
eco-repair: $(ECO_FINAL)/final.odb
grade-repair: $(GRADE_FINAL)/final.odb


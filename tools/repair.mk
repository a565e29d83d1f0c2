# PIN REPAIR STAGE
# Start folder, repair folder, functional and shift constraints, further variables
define repair_stage
$(2)/repair.stamp: $(1)/final.odb $(3) $(4) FORCE
	$$(call content_stamp,$(1)/final.def $(1)/final.spef $(3) $(4) $(REPAIR_SCRIPTS),$(5))

$(2)/results/final.odb: $(2)/repair.stamp
	@mkdir -p $(2)/results $(2)/reports $(2)/logs
	$$(REPAIR_ENV) $(5) START_RESULTS=$(1) RESULTS_DIR=$(2)/results REPORTS_DIR=$(2)/reports FUNC_SDC=$(3) \
	    SHIFT_SDC=$(4) $$(LAYOUT) -exit eco/pin_repair.tcl > $(2)/logs/repair.log 2>&1 \
	    || { tail -20 $(2)/logs/repair.log; exit 1; }
	@cat $(2)/reports/repair_summary.rpt
endef

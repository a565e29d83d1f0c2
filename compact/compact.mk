# COMPACT DERIVATIVE
# asity_pdec_compact is a new layout of the base's synthesized netlist in a smaller outline, built to the ECO
# revision's rules from the start. Its constraints are the base's with the patches in eco/ applied to copies in
# its own build folder. COMPACT_DIR may name another folder, so that two outlines can run side by side.
COMPACT_DIR ?= build/flow/compact
COMPACT_RESULTS = $(COMPACT_DIR)/results
# The shipped layout is the final stage's after the power recovery.
COMPACT_FINAL = $(COMPACT_DIR)/power/results
COMPACT_REPORTS = $(COMPACT_DIR)/reports
COMPACT_LOGS = $(COMPACT_DIR)/logs
COMPACT_FUNC_SDC = $(COMPACT_DIR)/func.sdc
COMPACT_SHIFT_SDC = $(COMPACT_DIR)/shift.sdc
COMPACT_SDC = $(foreach mode,$(MODES),$(COMPACT_DIR)/$(mode).sdc)

# SETTINGS
# The die takes at most 85% of the released outline's 27,330 um2, which is 19.5 um2 under the specification's
# goal of 23,250 um2, at this width over height.
COMPACT_DIE_AREA_UM2 := 23230
COMPACT_ASPECT ?= 1.60
COMPACT_PLACE_DENSITY ?= 0.65
COMPACT_MIDDLE_DENSITY ?= 60
COMPACT_CTS_TCL ?= compact/cts.tcl
# Spare cells go in between placement and the clock tree, in clusters of 24 cells and a tie cell (3.12 um2).
# 56 clusters take about 2% of the standard-cell area and of the cells, and four tenths of them follow the
# control and register-port registers (Asity-PDEC specification, Spare cells).
COMPACT_SPARE_CLUSTERS := 56
COMPACT_SPARE_CONTROL_SHARE := 0.4
COMPACT_SPARE_SETTINGS = clusters=$(COMPACT_SPARE_CLUSTERS) control=$(COMPACT_SPARE_CONTROL_SHARE)
# The clock stage leads the SRAMs ahead of their write registers, so global route keeps 10 ps of hold in hand
# and not the base's 20 ps, which here padded only scan links that meet hold by 10 to 20 ps (runs/hold_p4.rst).
COMPACT_HOLD_MARGIN_PS := 10
# Global route repairs slew once more after the last hold repair, with 20% of the 120 ps limit in hand for what
# extraction adds (runs/rtl_repair.rst).
COMPACT_SLEW_MARGIN_PERCENT := 20
# The router keeps its wires on M2 to M7 and reaches the cells' M1 pins by vias alone. Its M1 jogs across a
# pin left a V0 without the deck's enclosure (V0.M1.AUX.3) in the sign-off's DRC (runs/compact_p4.rst).
COMPACT_ROUTE_BOTTOM_LAYER := M2
COMPACT_SETTINGS = area=$(COMPACT_DIE_AREA_UM2) aspect=$(COMPACT_ASPECT) middle=$(COMPACT_MIDDLE_DENSITY)
# The power recovery swaps cells to RVT where setup keeps this guard band over the constraints, hold keeps
# 5 ps and data slew stays 5 ps under its limit (doc/plan.rst, Power recovery).
COMPACT_SETUP_GUARD_PS := 20
COMPACT_HOLD_KEEP_PS := 5
COMPACT_SLEW_GUARD_PS := 5
COMPACT_POWER_SETTINGS = setup=$(COMPACT_SETUP_GUARD_PS) hold=$(COMPACT_HOLD_KEEP_PS) slew=$(COMPACT_SLEW_GUARD_PS)
RVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
RVT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
COMPACT_CELL_LEFS = $(CELL_LEFS) $(RVT_LEF)

include tools/compact.mk

.PHONY: compact compact-floorplan compact-pdn compact-place compact-spares compact-cts compact-groute compact-route compact-final \
        compact-power compact-gds compact-picture compact-congestion-picture compact-check-floorplan compact-check-floorplan-fails \
        compact-early

# CONSTRAINTS
# A copy is rewritten only when its content changes, so that a patch applied again starts nothing.
$(COMPACT_DIR)/%.sdc: constraints/%.sdc eco/%.sdc.patch FORCE
	@mkdir -p $(@D)
	@patch -s -o - constraints/$*.sdc eco/$*.sdc.patch > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# CONTENT STAMPS
# The pins keep the edges and order of the base's floorplan, which is read as the floorplan's reference.
$(COMPACT_DIR)/floorplan.stamp: $(RESULTS)/synth.v $(RESULTS)/floorplan.odb $(COMPACT_FUNC_SDC) FORCE
	$(call content_stamp,$(RESULTS)/synth.v $(RESULTS)/floorplan.def flow/setup.tcl compact/floorplan.tcl \
	    $(COMPACT_FUNC_SDC) views/fakeregfile_64x64.lib,$(COMPACT_SETTINGS))
$(COMPACT_DIR)/pdn.stamp: $(COMPACT_RESULTS)/floorplan.odb FORCE
	$(call content_stamp,$(COMPACT_RESULTS)/floorplan.def flow/setup.tcl compact/pdn.tcl views/fakeregfile_64x64.lib,)
$(COMPACT_DIR)/place.stamp: $(COMPACT_RESULTS)/pdn.odb FORCE
	$(call content_stamp,$(COMPACT_RESULTS)/pdn.def flow/setup.tcl flow/scan.tcl flow/place.tcl $(COMPACT_FUNC_SDC) \
	    views/fakeregfile_64x64.lib,density=$(COMPACT_PLACE_DENSITY))
$(COMPACT_DIR)/spares.stamp: $(COMPACT_RESULTS)/place.odb FORCE
	$(call content_stamp,$(COMPACT_RESULTS)/place.def flow/setup.tcl compact/spares.tcl,$(COMPACT_SPARE_SETTINGS))
$(COMPACT_DIR)/cts.stamp: $(COMPACT_RESULTS)/spares.odb $(COMPACT_SHIFT_SDC) FORCE
	$(call content_stamp,$(COMPACT_RESULTS)/spares.def flow/setup.tcl flow/scan.tcl $(COMPACT_CTS_TCL) $(COMPACT_FUNC_SDC) \
	    $(COMPACT_SHIFT_SDC) views/fakeregfile_64x64.lib,script=$(COMPACT_CTS_TCL))
$(COMPACT_DIR)/groute.stamp: $(COMPACT_RESULTS)/cts.odb FORCE
	$(call content_stamp,$(COMPACT_RESULTS)/cts.def flow/setup.tcl flow/global_route.tcl flow/scan_enable.tcl \
	    $(COMPACT_FUNC_SDC) $(COMPACT_SHIFT_SDC) views/fakeregfile_64x64.lib,hold_margin=$(COMPACT_HOLD_MARGIN_PS) slew_margin=$(COMPACT_SLEW_MARGIN_PERCENT))
$(COMPACT_DIR)/route.stamp: $(COMPACT_RESULTS)/groute.odb FORCE
	$(call content_stamp,$(COMPACT_RESULTS)/groute.def flow/setup.tcl flow/route.tcl,bottom=$(COMPACT_ROUTE_BOTTOM_LAYER))
$(COMPACT_DIR)/final.stamp: $(COMPACT_RESULTS)/route.odb FORCE
	$(call content_stamp,$(COMPACT_RESULTS)/route.def flow/setup.tcl flow/final.tcl $(COMPACT_FUNC_SDC) \
	    views/fakeregfile_64x64.lib,)
$(COMPACT_DIR)/power.stamp: $(COMPACT_RESULTS)/final.odb FORCE
	$(call content_stamp,$(COMPACT_RESULTS)/final.def $(COMPACT_RESULTS)/final.spef $(COMPACT_RESULTS)/scan_chains.txt \
	    flow/setup.tcl eco/timing.tcl scripts/rvt_views.tcl compact/power.tcl $(COMPACT_FUNC_SDC) $(COMPACT_SHIFT_SDC) \
	    views/fakeregfile_64x64.lib,$(COMPACT_POWER_SETTINGS))
$(COMPACT_DIR)/gds.stamp: $(COMPACT_FINAL)/final.odb FORCE
	$(call content_stamp,$(COMPACT_FINAL)/final.def scripts/merge_gds.py,$(GDS_FILES) $(RVT_GDS))

# STAGES
compact-floorplan: $(COMPACT_RESULTS)/floorplan.odb
compact-pdn: $(COMPACT_RESULTS)/pdn.odb
compact-place: $(COMPACT_RESULTS)/place.odb
compact-spares: $(COMPACT_RESULTS)/spares.odb
compact-cts: $(COMPACT_RESULTS)/cts.odb
compact-groute: $(COMPACT_RESULTS)/groute.odb
compact-route: $(COMPACT_RESULTS)/route.odb
compact-final: $(COMPACT_RESULTS)/final.odb
compact-power: $(COMPACT_FINAL)/final.odb
compact-gds: $(COMPACT_FINAL)/asity_pdec_compact.gds
compact: compact-gds

# GDS
$(COMPACT_FINAL)/asity_pdec_compact.gds: $(COMPACT_DIR)/gds.stamp
	$(PYTHON_EXE) scripts/merge_gds.py --def $(COMPACT_FINAL)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS) $(RVT_LEF)) $(addprefix --gds ,$(GDS_FILES) $(RVT_GDS)) --allow-empty 'fake*' --out $@

# FLOORPLAN CHECK
# The placement is held to the outline's goal and aspect, and every port to the edge, order and layer that it has
# in the base's floorplan, whose pins no later stage moves. The failing case swaps two LLR pins on the west edge.
COMPACT_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef --floorplan compact/floorplan.tcl \
    --place flow/place.tcl --die-area-max $(COMPACT_DIE_AREA_UM2) --aspect 1.55-1.65 --utilisation-max 0.55 \
    --reference-def $(RESULTS)/floorplan.def
compact-check-floorplan: $(COMPACT_RESULTS)/place.odb $(RESULTS)/floorplan.odb
	$(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_RESULTS)/place.def

compact-check-floorplan-fails: $(COMPACT_RESULTS)/place.odb $(RESULTS)/floorplan.odb
	$(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_RESULTS)/place.def --patch tests/cases/compact_pins_swapped.sed \
	    --expect-failure "ports on the reference's edges in its order"

# EARLY SIGN-OFF
# The constraints and taps of the compact's placement, in a folder of its own beside a whole run's.
compact-early: $(COMPACT_RESULTS)/place.odb $(COMPACT_SDC) $(RAM_LIB)
	signoff run signoff/asity_pdec_compact.toml --early $(COMPACT_RESULTS)/place.def --out $(COMPACT_DIR)/early

# PICTURES
# The same scripts as the base's pictures, drawn from the compact's DEF files.
COMPACT_PICTURE_DIR = $(COMPACT_DIR)/checks/pictures
compact-picture: $(COMPACT_FINAL)/final.odb
	@mkdir -p $(COMPACT_PICTURE_DIR)
	rm -f runs/final_compact.png
	$(PICTURE_ENV) RVT_VIEWS=1 DEF=$(COMPACT_FINAL)/final.def IMAGE=runs/final_compact.png openroad -no_splash -threads $(THREADS) \
	    -exit scripts/layout_picture.tcl > $(COMPACT_PICTURE_DIR)/layout.log 2>&1 \
	    || { tail -20 $(COMPACT_PICTURE_DIR)/layout.log; exit 1; }
	@grep '^PICTURE' $(COMPACT_PICTURE_DIR)/layout.log
	convert runs/final_compact.png -resize 900x -colors 48 +dither runs/final_compact.png
	@test -s runs/final_compact.png

compact-congestion-picture: $(COMPACT_RESULTS)/groute.odb
	@mkdir -p $(COMPACT_PICTURE_DIR)
	rm -f runs/congestion_compact.png
	$(PICTURE_ENV) DEF=$(COMPACT_RESULTS)/groute.def IMAGE=runs/congestion_compact.png \
	    HEATMAP=$(COMPACT_PICTURE_DIR)/congestion.csv openroad -no_splash -threads $(THREADS) \
	    -exit scripts/congestion_picture.tcl > $(COMPACT_PICTURE_DIR)/congestion.log 2>&1 \
	    || { tail -20 $(COMPACT_PICTURE_DIR)/congestion.log; exit 1; }
	@grep -A12 'GRT-0096' $(COMPACT_PICTURE_DIR)/congestion.log
	@grep '^CONGESTION' $(COMPACT_PICTURE_DIR)/congestion.log
	convert runs/congestion_compact.png -resize 900x -colors 64 runs/congestion_compact.png
	@test -s runs/congestion_compact.png

# SETTINGS
P ?= 4
THREADS ?= 8
PLACE_DENSITY ?= 0.60
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Packages first, then every other RTL file; the wrappers and units all live in rtl/.
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
BENCH_TOP ?= asity_pdec_tb
BENCH_FILES ?= $(wildcard tb/*.sv)
SEED ?= 1
PLUSARGS ?=
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

FLOW_DIR := build/flow/p$(P)
RESULTS := $(FLOW_DIR)/results
REPORTS := $(FLOW_DIR)/reports
LOGS := $(FLOW_DIR)/logs

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS := $(foreach group,INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
    AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)) \
    $(abspath views/fakeregfile_64x64.lib) $(LIB_DIR)/fakeram7_256x32.lib

.PHONY: all synth floorplan pdn place early check-floorplan check-floorplan-fails equivalence picture views \
        check-views sim-four-state tools-check ci ci-function ci-flow FORCE
all: place

include tools/flow.mk
include verify.mk

# CONTENT STAMPS
# A stage runs again only when the content of its inputs or its settings change: each stamp holds their
# hashes and is rewritten only when these differ, so file dates alone never start a stage.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/synth.stamp: FORCE
	$(call content_stamp,tools/synth.tcl $(FUNC_SDC) views/fakeregfile_64x64.lib $(RTL_FILES),P=$(P))
$(FLOW_DIR)/floorplan.stamp: $(RESULTS)/synth.v FORCE
	$(call content_stamp,$(RESULTS)/synth.v flow/setup.tcl flow/floorplan.tcl $(FUNC_SDC) views/fakeregfile_64x64.lib,)
$(FLOW_DIR)/pdn.stamp: $(RESULTS)/floorplan.odb FORCE
	$(call content_stamp,$(RESULTS)/floorplan.def flow/setup.tcl flow/pdn.tcl views/fakeregfile_64x64.lib,)
$(FLOW_DIR)/place.stamp: $(RESULTS)/pdn.odb FORCE
	$(call content_stamp,$(RESULTS)/pdn.def flow/setup.tcl flow/scan.tcl flow/place.tcl $(FUNC_SDC) views/fakeregfile_64x64.lib,density=$(PLACE_DENSITY))
FORCE:

# STAGES
synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/floorplan.odb
pdn: $(RESULTS)/pdn.odb
place: $(RESULTS)/place.odb

# CHECKS
early: place
	signoff run signoff/asity_pdec.toml --early $(RESULTS)/place.def

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(RESULTS)/place.def --lef-dir $(PLATFORM_DIR)/lef \
	    --floorplan flow/floorplan.tcl --place flow/place.tcl

# The same check must reject a placement with a macro turned the wrong way.
check-floorplan-fails: place
	python3 scripts/check_floorplan.py --def $(RESULTS)/place.def --lef-dir $(PLATFORM_DIR)/lef \
	    --floorplan flow/floorplan.tcl --place flow/place.tcl \
	    --patch tests/cases/floorplan_flipped_macro.sed --expect-failure 'macro orientation N or FN'

equivalence: $(EQUIV_DIR)/passed

# VIEWS
views:
	python3 scripts/gen_sram_views.py --platform $(PLATFORM_DIR) --out views

check-views:
	python3 scripts/gen_sram_views.py --platform $(PLATFORM_DIR) --out build/views
	diff -r --exclude='*.sv' views build/views

# PICTURE
picture: place
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/place.def PLATFORM_DIR=$(PLATFORM_DIR) \
	    IMAGE=runs/place_p$(P).png openroad -no_splash -exit scripts/layout_picture.tcl

# CONTINUOUS INTEGRATION
ci: ci-function ci-flow

ci-function: model-check generated-check check-views signoff-function

ci-flow: place check-floorplan check-floorplan-fails early equivalence

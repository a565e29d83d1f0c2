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
# Every mode that the sign-off times, each with its constraints file of the same name.
MODES := func shift capture atspeed

FLOW_DIR := build/flow/p$(P)
RESULTS := $(FLOW_DIR)/results
REPORTS := $(FLOW_DIR)/reports
LOGS := $(FLOW_DIR)/logs
# The shipped base is the final stage's layout after the metal-only pin repair (eco/repair.mk).
BASE_FINAL := $(FLOW_DIR)/repair/results

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS := $(foreach group,INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
    AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)) \
    $(abspath views/fakeregfile_64x64.lib) $(LIB_DIR)/fakeram7_256x32.lib

.PHONY: all synth floorplan pdn place cts groute route final repair gds signoff check-fails early check-floorplan \
        check-floorplan-fails check-outline-fails equivalence worst-paths picture congestion-picture views check-views sim-four-state tools-check ci ci-function \
        ci-flow FORCE
all: place

KIT_MODELS_LVT := $(FLOW_DIR)/checks/cells_lvt.v

include tools/flow.mk
include verify.mk
include eco/eco.mk
include grade/grade.mk
include eco/repair.mk
include compact/compact.mk
include compact/hold.mk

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
	$(call content_stamp,$(RESULTS)/synth.v flow/setup.tcl flow/floorplan.tcl flow/pins.txt $(FUNC_SDC) views/fakeregfile_64x64.lib,)
$(FLOW_DIR)/pdn.stamp: $(RESULTS)/floorplan.odb FORCE
	$(call content_stamp,$(RESULTS)/floorplan.def flow/setup.tcl flow/pdn.tcl views/fakeregfile_64x64.lib,)
$(FLOW_DIR)/place.stamp: $(RESULTS)/pdn.odb FORCE
	$(call content_stamp,$(RESULTS)/pdn.def flow/setup.tcl flow/scan.tcl flow/place.tcl $(FUNC_SDC) views/fakeregfile_64x64.lib,density=$(PLACE_DENSITY))
$(FLOW_DIR)/cts.stamp: $(RESULTS)/place.odb FORCE
	$(call content_stamp,$(RESULTS)/place.def flow/setup.tcl flow/cts.tcl $(FUNC_SDC) views/fakeregfile_64x64.lib,)
$(FLOW_DIR)/groute.stamp: $(RESULTS)/cts.odb FORCE
	$(call content_stamp,$(RESULTS)/cts.def flow/setup.tcl flow/global_route.tcl flow/scan_enable.tcl $(FUNC_SDC) $(SHIFT_SDC) views/fakeregfile_64x64.lib,)
$(FLOW_DIR)/route.stamp: $(RESULTS)/groute.odb FORCE
	$(call content_stamp,$(RESULTS)/groute.def flow/setup.tcl flow/route.tcl,)
$(FLOW_DIR)/final.stamp: $(RESULTS)/route.odb FORCE
	$(call content_stamp,$(RESULTS)/route.def flow/setup.tcl flow/final.tcl $(FUNC_SDC) views/fakeregfile_64x64.lib,)
$(FLOW_DIR)/gds.stamp: $(BASE_FINAL)/final.odb FORCE
	$(call content_stamp,$(BASE_FINAL)/final.def scripts/merge_gds.py,$(GDS_FILES))
FORCE:

# STAGES
synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/floorplan.odb
pdn: $(RESULTS)/pdn.odb
place: $(RESULTS)/place.odb
cts: $(RESULTS)/cts.odb
groute: $(RESULTS)/groute.odb
route: $(RESULTS)/route.odb
final: $(RESULTS)/final.odb
repair: $(BASE_FINAL)/final.odb
gds: $(BASE_FINAL)/asity_pdec.gds

# GDS
# Neither SRAM of the kit has a layout, so both stay as empty cells that carry only their LEF name.
GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
GDS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
    fakeregfile_64x64.lef fakeram7_256x32.lef)
PYTHON_EXE ?= python3
$(BASE_FINAL)/asity_pdec.gds: $(FLOW_DIR)/gds.stamp
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BASE_FINAL)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_FILES)) --allow-empty 'fake*' --out $@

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

# The floorplan must stop when the netlist has moved the starting utilisation off the fixed outline's 46%.
OUTLINE_DIR = $(FLOW_DIR)/checks/outline
check-outline-fails: $(RESULTS)/synth.v
	@mkdir -p $(OUTLINE_DIR)
	sed -f tests/cases/outline_larger_flops.sed $(RESULTS)/synth.v > $(OUTLINE_DIR)/synth.v
	@if $(LAYOUT_ENV) RESULTS_DIR=$(OUTLINE_DIR) $(LAYOUT) -exit flow/floorplan.tcl > $(OUTLINE_DIR)/floorplan.log 2>&1; then \
	    echo "the floorplan took a netlist that moved the starting utilisation"; exit 1; fi
	@grep 'off the 46%' $(OUTLINE_DIR)/floorplan.log


# VIEWS
# The sign-off takes the 256x32 from the kit's own view with its power taken out. That file is written into
# build/ and never committed. The flow keeps the kit's file, whose timing is the same.
RAM_LIB := build/kit_views/fakeram7_256x32.lib

views: $(RAM_LIB)
	python3 scripts/gen_sram_views.py --platform $(PLATFORM_DIR) --out views

check-views: $(RAM_LIB)
	python3 scripts/gen_sram_views.py --platform $(PLATFORM_DIR) --out build/views
	diff -r --exclude='*.sv' views build/views

$(RAM_LIB): scripts/gen_sram_views.py $(LIB_DIR)/fakeram7_256x32.lib
	python3 scripts/gen_sram_views.py --platform $(PLATFORM_DIR) --ram-lib $@

early signoff signoff-function eco-signoff grade-signoff compact-early: $(RAM_LIB)

# KIT CELL MODELS
# The kit ships RVT models only. The LVT netlist runs on a copy renamed to LVT, without the clock gates, whose
# model Verilator cannot build and which views/ provides. The models clock their flops from delayed_* wires
# that only the timing checks drive, so the copy ties each of them to its pin, and gives flops and latches a
# small output delay (scripts/kit_models.awk).
$(KIT_MODELS_LVT): $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) scripts/kit_models.awk
	@mkdir -p $(@D)
	cat $(filter %.v,$^) | sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g' | awk -f scripts/kit_models.awk > $@

# SCAN SHIFT
# A pseudo-random stream is flushed through all sixteen chains of the final netlist in four states. The chain
# lengths come from the stitching step. The failing case claims a wrong length for one chain.
$(SCAN_DIR)/wrong_length.txt: $(BASE_FINAL)/final.odb tests/cases/scan_chain_wrong_length.sed
	@mkdir -p $(SCAN_DIR)
	sed -f tests/cases/scan_chain_wrong_length.sed $(RESULTS)/scan_chains.txt > $@

# CLOCK SLEW
# Every pin of both clock trees is read at each corner and mode on the extracted final layout. The failing
# case puts the decoder tree's leaf buffers on the smallest inverter.
CLOCK_SLEW_PS := 90
$(SLEW_DIR)/weak.def: $(BASE_FINAL)/final.odb tests/cases/clock_slew_weak_buffers.sed
	@mkdir -p $(SLEW_DIR)
	sed -f tests/cases/clock_slew_weak_buffers.sed $(BASE_FINAL)/final.def > $@

# VT SHARE AND UTILISATION
CELL_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef fakeregfile_64x64.lef fakeram7_256x32.lef)
check-vt: $(BASE_FINAL)/final.odb
	python3 scripts/check_cells.py vt --def $(BASE_FINAL)/final.def

check-vt-fails: $(BASE_FINAL)/final.odb
	@mkdir -p $(FLOW_DIR)/checks
	sed -f tests/cases/vt_all_slvt.sed $(BASE_FINAL)/final.def > $(FLOW_DIR)/checks/all_slvt.def
	! python3 scripts/check_cells.py vt --def $(FLOW_DIR)/checks/all_slvt.def

check-utilisation: $(BASE_FINAL)/final.odb
	python3 scripts/check_cells.py utilisation --def $(BASE_FINAL)/final.def --synth $(RESULTS)/synth.v \
	    $(addprefix --lef ,$(CELL_LEFS))

check-utilisation-fails: $(BASE_FINAL)/final.odb
	@mkdir -p $(FLOW_DIR)/checks
	sed -f tests/cases/utilisation_lost_rows.sed $(BASE_FINAL)/final.def > $(FLOW_DIR)/checks/lost_rows.def
	! python3 scripts/check_cells.py utilisation --def $(FLOW_DIR)/checks/lost_rows.def --synth $(RESULTS)/synth.v \
	    $(addprefix --lef ,$(CELL_LEFS))

# INTEGRATION NOTES
# The generated tables of doc/integration.rst must equal what their generator writes from the final layout now.
# The failing case moves llr_valid to the east edge.
INTEGRATION_DIR = $(FLOW_DIR)/checks/integration
INTEGRATION_INPUTS = --chains $(RESULTS)/scan_chains.txt --power signoff/asity_pdec.toml --check doc/integration.rst
check-integration: $(BASE_FINAL)/final.odb
	python3 scripts/pin_tables.py --def $(BASE_FINAL)/final.def $(INTEGRATION_INPUTS)

check-integration-fails: $(BASE_FINAL)/final.odb
	@mkdir -p $(INTEGRATION_DIR)
	sed -f tests/cases/integration_pin_moved.sed $(BASE_FINAL)/final.def > $(INTEGRATION_DIR)/pin_moved.def
	@if python3 scripts/pin_tables.py --def $(INTEGRATION_DIR)/pin_moved.def $(INTEGRATION_INPUTS) \
	    > $(INTEGRATION_DIR)/pin_moved.log 2>&1; then \
	    echo "the integration check passed a moved pin"; exit 1; fi
	@grep 'PIN TABLES differ' $(INTEGRATION_DIR)/pin_moved.log

# CELL CLASSES
# The breakdown sorts the cells of every stage by the step that put them in, and stops on a cell that no rule
# names. The hold buffers' share of the cell area is the ECO revision's limit. Both read a finished build's
# files, so RESULTS and BASE_FINAL may point at another build. Neither lists the netlist, whose rule would start synthesis.
# The failing cases rename the lockup latch to a name of no class, and every repair buffer to a hold buffer.
BREAKDOWN_STAGES := floorplan place cts groute route final
HOLD_SHARE_LIMIT := 10
HOLD_SHARE_DEF ?= $(BASE_FINAL)/final.def
CLASS_DIR = $(FLOW_DIR)/checks/classes
breakdown: $(foreach stage,$(BREAKDOWN_STAGES),$(RESULTS)/$(stage).def)
	python3 scripts/cell_breakdown.py breakdown --synth $(RESULTS)/synth.v \
	    $(foreach stage,$(BREAKDOWN_STAGES),--def $(stage)=$(RESULTS)/$(stage).def) $(addprefix --lef ,$(CELL_LEFS))
	python3 scripts/cell_breakdown.py hold-loads --def $(BASE_FINAL)/final.def $(addprefix --lef ,$(CELL_LEFS))

check-breakdown-fails: $(BASE_FINAL)/final.def
	@mkdir -p $(CLASS_DIR)
	sed -f tests/cases/breakdown_unknown_cell.sed $(BASE_FINAL)/final.def > $(CLASS_DIR)/unknown_cell.def
	@if python3 scripts/cell_breakdown.py breakdown --synth $(RESULTS)/synth.v --def final=$(CLASS_DIR)/unknown_cell.def \
	    $(addprefix --lef ,$(CELL_LEFS)) > $(CLASS_DIR)/unknown_cell.log 2>&1; then \
	    echo "the breakdown passed a cell of no class"; exit 1; fi
	@grep 'FAIL final: no class for 1 instances, first spare_latch' $(CLASS_DIR)/unknown_cell.log

check-hold-share: $(HOLD_SHARE_DEF)
	python3 scripts/cell_breakdown.py hold-share --def $(HOLD_SHARE_DEF) $(addprefix --lef ,$(CELL_LEFS)) \
	    --limit $(HOLD_SHARE_LIMIT)

check-hold-share-fails: $(BASE_FINAL)/final.def
	@mkdir -p $(CLASS_DIR)
	sed -f tests/cases/hold_share_renamed_buffers.sed $(BASE_FINAL)/final.def > $(CLASS_DIR)/renamed_buffers.def
	@if python3 scripts/cell_breakdown.py hold-share --def $(CLASS_DIR)/renamed_buffers.def $(addprefix --lef ,$(CELL_LEFS)) \
	    --limit $(HOLD_SHARE_LIMIT) > $(CLASS_DIR)/renamed_buffers.log 2>&1; then \
	    echo "the hold share check passed a layout of renamed repair buffers"; exit 1; fi
	@grep '^FAIL hold-share' $(CLASS_DIR)/renamed_buffers.log

.PHONY: breakdown check-breakdown-fails check-hold-share check-hold-share-fails

OWN_CHECKS := check-scan-shift sim-four-state check-clock-slew check-vt check-utilisation check-integration check-handoff \
    test-mode-timing
OWN_CHECKS_FAIL := check-scan-shift-fails check-four-state-fails check-clock-slew-fails check-vt-fails \
    check-utilisation-fails check-integration-fails check-breakdown-fails check-hold-share-fails check-handoff-fails \
    test-mode-timing-fails
.PHONY: $(OWN_CHECKS) $(OWN_CHECKS_FAIL)

# SIGN-OFF
# Every own check and the sign-off command run even when an earlier one fails, and the target fails at the end.
# SIGNOFF_FLAGS=--release runs every configuration's sign-off against the release bars.
SIGNOFF_FLAGS ?=
signoff: gds
	@status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; done; \
	signoff run signoff/asity_pdec.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	$(MAKE) --no-print-directory compact-signoff || status=1; \
	exit $$status

check-fails: $(OWN_CHECKS_FAIL) eco-checks-fails grade-checks-fails compact-checks-fails drc-diagnostic-fails \
    compact-power-breakdown-fails compact-power-estimate-fails

# WORST PATHS
# The five worst setup and hold paths of each mode at each corner, one corner a session, on the final SPEF.
PATHS_DIR = $(FLOW_DIR)/checks/paths
PATH_REPORTS = $(foreach mode,func shift,$(foreach corner,ss ff,$(mode):$(corner):setup:$(PATHS_DIR)/$(mode)_$(corner).max \
    $(mode):$(corner):hold:$(PATHS_DIR)/$(mode)_$(corner).min))
worst-paths: $(BASE_FINAL)/final.odb
	@mkdir -p $(PATHS_DIR)
	@status=0; for mode in func shift; do for corner in ss ff; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) CORNER=$$corner SDC_FILE=constraints/$$mode.sdc \
	        DEF=$(BASE_FINAL)/final.def SPEF=$(BASE_FINAL)/final.spef REPORT=$(PATHS_DIR)/$${mode}_$$corner \
	        $(LAYOUT) -exit scripts/worst_paths.tcl > $(PATHS_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^WORST_PATHS' $(PATHS_DIR)/$${mode}_$$corner.log || { echo "worst paths $$mode $$corner did not finish"; status=1; }; \
	done; done; exit $$status
	python3 scripts/worst_paths.py $(PATH_REPORTS) > $(PATHS_DIR)/worst_paths.rst
	@cat $(PATHS_DIR)/worst_paths.rst

# PICTURES
# Both are reduced to 900 px and a small palette to keep the repository light. The open layout viewer draws
# both from DEF files, so they may come from another build's BASE_FINAL. It cannot
# read the router's database, so the congestion map comes from its own global route of the placement that
# the router saw, on the flow's layers.
PICTURE_DIR = $(FLOW_DIR)/checks/pictures
PICTURE_ENV = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
picture: $(BASE_FINAL)/final.def
	@mkdir -p $(PICTURE_DIR)
	rm -f runs/final_p$(P).png
	$(PICTURE_ENV) DEF=$< IMAGE=runs/final_p$(P).png openroad -no_splash -threads $(THREADS) \
	    -exit scripts/layout_picture.tcl > $(PICTURE_DIR)/layout.log 2>&1 || { tail -20 $(PICTURE_DIR)/layout.log; exit 1; }
	@grep '^PICTURE' $(PICTURE_DIR)/layout.log
	convert runs/final_p$(P).png -resize 900x -colors 48 +dither runs/final_p$(P).png
	@test -s runs/final_p$(P).png

congestion-picture: $(RESULTS)/groute.def
	@mkdir -p $(PICTURE_DIR)
	rm -f runs/congestion_p$(P).png
	$(PICTURE_ENV) DEF=$< IMAGE=runs/congestion_p$(P).png HEATMAP=$(PICTURE_DIR)/congestion.csv openroad -no_splash \
	    -threads $(THREADS) -exit scripts/congestion_picture.tcl > $(PICTURE_DIR)/congestion.log 2>&1 \
	    || { tail -20 $(PICTURE_DIR)/congestion.log; exit 1; }
	@grep -A12 'GRT-0096' $(PICTURE_DIR)/congestion.log
	@grep '^CONGESTION' $(PICTURE_DIR)/congestion.log
	convert runs/congestion_p$(P).png -resize 900x -colors 64 runs/congestion_p$(P).png
	@test -s runs/congestion_p$(P).png

# CONTINUOUS INTEGRATION
ci: ci-function ci-flow

ci-function: model-check generated-check check-views metal-test-find-patch signoff-function

ci-flow: place check-floorplan check-floorplan-fails check-outline-fails early equivalence compact-place \
    compact-check-floorplan compact-check-floorplan-fails compact-early

include compact/checks.mk
include compact/power_report.mk
include test_modes.mk
include metal/metal.mk
include metal/cases.mk

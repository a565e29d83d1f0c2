# METAL-ONLY ECO CASES
# A case is an RTL patch, tests/cases/CASE.patch. Where the function checks need them, CASE_bench.patch and
# CASE_model.patch carry the same change into copies of the bench and the model in the case's folder, and the
# patched model writes the case's own vectors there. The shipped bench, model and vectors stay as they are.
CASE_PATCH = tests/cases/$(CASE).patch
CASE_BENCH_PATCH = $(wildcard tests/cases/$(CASE)_bench.patch)
CASE_MODEL_PATCH = $(wildcard tests/cases/$(CASE)_model.patch)
CASE_RTL = $(METAL_RTL)
CASE_BENCH = $(patsubst tb/%,$(METAL_DIR)/tb/%,$(BENCH_FILES))
CASE_SETS := workload mixed retry errors backtoback
# The case bench reads its vectors from here, whatever METAL_DIR a test gives.
CASE_VECTORS = build/metal/$(CASE)/cases

# The shipped compact, on whose final netlist the case bench must fail
METAL_SHIPPED ?= $(METAL_START)

.PHONY: metal-case-files metal-case-bench metal-case-bench-fails metal-case-function metal-shortage-fails \
        metal-test-find-patch metal-tests

define case_require
	@test -n "$(CASE)" || { echo "CASE is not set (tests/cases/CASE.patch)"; exit 1; }
	@test -f $(CASE_PATCH) || { echo "$(CASE_PATCH) does not exist"; exit 1; }
endef

# PATCHED COPIES
# The patched RTL is the stage's own (metal/metal.mk), and the bench gets the same treatment.
$(METAL_DIR)/tb/patched: $(CASE_BENCH_PATCH) $(BENCH_FILES)
	$(case_require)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(BENCH_FILES) $(@D)/
	$(if $(CASE_BENCH_PATCH),cd $(METAL_DIR) && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(CASE_BENCH_PATCH))
	touch $@

# CASE VECTORS
# Only a case with a model patch has vectors of its own. The list says which sets differ from tests/cases.
$(CASE_VECTORS)/generated: $(CASE_MODEL_PATCH) $(wildcard model/*.py)
	$(case_require)
	rm -rf $(METAL_DIR)/model $(@D)
	@if [ -z "$(CASE_MODEL_PATCH)" ]; then mkdir -p $(@D) && echo "no model patch, the bench reads tests/cases" > $@; exit 0; fi; \
	mkdir -p $(METAL_DIR)/model $(@D) && cp model/*.py $(METAL_DIR)/model/ \
	&& cd $(METAL_DIR) && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(CASE_MODEL_PATCH) \
	&& cd $(CURDIR) && PYTHONDONTWRITEBYTECODE=1 python3 $(METAL_DIR)/model/gen_cases.py --out $(@D) \
	&& for set in $(CASE_SETS); do \
	    if cmp -s $(@D)/$$set.hex tests/cases/$$set.hex; then echo "$$set as tests/cases"; \
	    else echo "$$set differs from tests/cases"; fi; \
	done | tee $@

$(METAL_DIR)/design.json: design.json metal/case_design.py $(CASE_MODEL_PATCH)
	$(case_require)
	@mkdir -p $(@D)
	python3 metal/case_design.py --folder $(METAL_DIR) $(if $(CASE_MODEL_PATCH),--cases $(CASE_VECTORS)) design.json $@

metal-case-files: $(METAL_DIR)/rtl/patched $(METAL_DIR)/tb/patched $(CASE_VECTORS)/generated $(METAL_DIR)/design.json

# The sign-off of a case reads the design and bench files above.
metal-signoff: metal-case-files

# CASE BENCH
# The runs of the case's design.json, one a line, for the simulator recipes in tools/metal_cases.mk
$(METAL_DIR)/bench/runs.txt: $(METAL_DIR)/design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $@

# FUNCTION CHECKS OF THE CASE
# Design, bench, coverage and mutants need only the patched RTL and the case's bench.
metal-case-function: metal-case-files
	signoff run tests/cases/$(CASE).toml --only design,bench,coverage,mutants --out $(METAL_DIR)/signoff_function

# SPARE SHORTAGE
# The stage must stop in the patch search on a change that the spares in reach cannot take, name the short
# types and write no patch.
METAL_SHORT_CASE ?= register_timer
metal-shortage-fails:
	@mkdir -p build/metal/$(METAL_SHORT_CASE)
	@if $(MAKE) --no-print-directory metal-eco CASE=$(METAL_SHORT_CASE) METAL_DIR=build/metal/$(METAL_SHORT_CASE) \
	    > build/metal/$(METAL_SHORT_CASE)/stage.log 2>&1; then \
	    echo "the stage took $(METAL_SHORT_CASE), which needs more spares than are in reach"; exit 1; fi
	@grep -q '^spare shortage:' build/metal/$(METAL_SHORT_CASE)/stage.log \
	    || { echo "the stage stopped on $(METAL_SHORT_CASE) without naming a shortage"; tail -5 build/metal/$(METAL_SHORT_CASE)/stage.log; exit 1; }
	@test ! -f build/metal/$(METAL_SHORT_CASE)/patch.json || { echo "a patch was left behind"; exit 1; }
	@grep '^spare shortage:' build/metal/$(METAL_SHORT_CASE)/stage.log | cut -c1-240

# PATCH SEARCH UNIT TEST
# A small netlist pair in tests/cases/find_patch: a patch found and self-checked, and a shortage at a short reach.
metal-test-find-patch:
	PLATFORM_DIR=$(PLATFORM_DIR) python3 metal/test_find_patch.py

# ALL STAGE TESTS
# The passing case through the stage, its checks and its sign-off, the bench on the unchanged compact, and
# the stage's refusals. The case's sign-off runs last, since it reads the stage's result.
METAL_PASSING_CASE ?= retry_short
metal-tests:
	@status=0; \
	for target in metal-test-find-patch metal-rewire-fails metal-shortage-fails metal-slew-fails; do \
	    $(MAKE) --no-print-directory $$target CASE=$(METAL_PASSING_CASE) || { echo "FAILED $$target"; status=1; }; done; \
	for target in metal-eco metal-checks metal-case-bench metal-case-bench-fails metal-signoff; do \
	    $(MAKE) --no-print-directory $$target CASE=$(METAL_PASSING_CASE) || { echo "FAILED $$target"; status=1; }; done; \
	exit $$status

include tools/metal_cases.mk

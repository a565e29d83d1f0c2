# MODEL AND GENERATED FILES
# The table package and the vectors are generated; both must equal what their generators write now. The
# hand-written cases beside the vectors (sed scripts, a marker list, a region, the metal-only ECO's patches,
# configurations and bad patch, and the patch search's netlists) are left out of the comparison.
.PHONY: model-check generated-check signoff-function

model-check:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model/test_model.py

generated-check:
	python3 scripts/gen_tables.py --check
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r build/cases tests/cases --exclude='*.sed' --exclude='*.markers' --exclude='*.region' \
	    --exclude='*.patch' --exclude='*.toml' --exclude='*.json' --exclude=find_patch

# FUNCTION CHECKS OF THE SIGN-OFF
signoff-function:
	signoff run signoff/asity_pdec.toml --only lock,design,bench,coverage,mutants

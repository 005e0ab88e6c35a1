# ============================================================================
# model.mk
# Reference model targets: test cases and self-checks
# ============================================================================

PYTHON          ?= python3
MODEL_BUILD     := build/model
MODEL_PYTHON    := PYTHONPYCACHEPREFIX=$(abspath $(MODEL_BUILD))/pycache $(PYTHON)

.PHONY: cases cases-check model-check

# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------

cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases --summary

# The committed cases must be what the generator gives today. tests/cases also
# holds the bad inputs of other checks, so only folders with a case.hex count.
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases
	@committed=$$(cd tests/cases && ls */case.hex | xargs -n1 dirname | sort); \
	generated=$$(cd $(MODEL_BUILD)/cases && ls */case.hex | xargs -n1 dirname | sort); \
	test "$$committed" = "$$generated" \
	    || { echo "FAIL cases-check: committed cases '$$committed' differ from generated '$$generated'"; exit 1; }; \
	for name in $$generated; do diff -r tests/cases/$$name $(MODEL_BUILD)/cases/$$name || exit 1; done
	@echo "PASS cases-check: tests/cases matches the generator"

# ----------------------------------------------------------------------------
# Self-checks
# ----------------------------------------------------------------------------

model-check: cases-check
	cd model && $(MODEL_PYTHON) -m unittest -v test_mannar_dif_model

# ============================================================================
# model.mk : ROM, test case and reference model targets
# ============================================================================

PYTHON      ?= python3
MODEL_BUILD := build/model

.PHONY: roms cases model-check

roms:
	$(PYTHON) model/gen_roms.py --out rtl

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Regenerate into the build folder and compare with the committed files. Only
# the generator's own case folders are compared, since tests/cases also holds
# inputs of other checks.
model-check:
	rm -rf $(MODEL_BUILD)/check
	$(PYTHON) model/gen_roms.py --out $(MODEL_BUILD)/check/rtl
	$(PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/check/cases
	diff -q rtl/tile_seed_rom.v $(MODEL_BUILD)/check/rtl/tile_seed_rom.v
	diff -q rtl/tile_erf_rom.v $(MODEL_BUILD)/check/rtl/tile_erf_rom.v
	@ls -d $(MODEL_BUILD)/check/cases/*/ > /dev/null
	@for case in $(MODEL_BUILD)/check/cases/*/; do \
	    echo "diff -r -q tests/cases/$$(basename $$case) $$case"; \
	    diff -r -q tests/cases/$$(basename $$case) $$case || exit 1; \
	done
	$(PYTHON) model/check_model.py

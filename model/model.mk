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

# Regenerate into the build folder and compare with the committed files
model-check:
	rm -rf $(MODEL_BUILD)/check
	$(PYTHON) model/gen_roms.py --out $(MODEL_BUILD)/check/rtl
	$(PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/check/cases
	diff -q rtl/tile_seed_rom.v $(MODEL_BUILD)/check/rtl/tile_seed_rom.v
	diff -q rtl/tile_erf_rom.v $(MODEL_BUILD)/check/rtl/tile_erf_rom.v
	diff -r -q tests/cases $(MODEL_BUILD)/check/cases
	$(PYTHON) model/check_model.py

# ============================================================================
# scripts.mk : tile count sweep and four-state reset check
# ============================================================================

# Included ahead of the flow targets, so the default goal is left as it was
VERIF_SAVED_GOAL := $(.DEFAULT_GOAL)

.PHONY: tiles-sweep reset-xcheck

# Workload run of the cluster bench at TILES 10 to 16, table in build/verif/tiles
tiles-sweep:
	scripts/tiles_sweep.sh

# Icarus run from power-up, log in build/verif/xcheck
reset-xcheck:
	scripts/reset_xcheck.sh

.DEFAULT_GOAL := $(VERIF_SAVED_GOAL)

# ============================================================================
# cluster_top.mk : unit testbench of the cluster top with stand-in tiles
# ============================================================================

UNIT_TOP_DIR    := build/unit_top
UNIT_TOP_BENCH  := tb/unit/cluster_top_tb.sv
UNIT_TOP_MODELS := $(wildcard tb/unit/models/unit_*.v)
UNIT_TOP_RTL    := rtl/proj_cluster.v $(wildcard rtl/cluster_*.v) \
                   rtl/clock_gate.v rtl/sram_image.v rtl/sram_ratio.v
UNIT_TOP_TILES  := 12 10 16

UNIT_TOP_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
                  --x-initial unique --x-assign unique \
                  +incdir+tb/unit/models --top-module cluster_top_tb \
                  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: unit-top unit-top-build

# ----------------------------------------------------------------------------
# Build, one program for each tile count
# ----------------------------------------------------------------------------

unit-top-build: $(foreach n,$(UNIT_TOP_TILES),$(UNIT_TOP_DIR)/tiles_$(n)/cluster_top_tb)

$(UNIT_TOP_DIR)/tiles_%/cluster_top_tb: $(UNIT_TOP_RTL) $(UNIT_TOP_MODELS) $(UNIT_TOP_BENCH) tb/unit/models/unit_job.vh
	mkdir -p $(UNIT_TOP_DIR)/tiles_$*
	verilator $(UNIT_TOP_FLAGS) -GTILES=$* --Mdir $(UNIT_TOP_DIR)/tiles_$* -o cluster_top_tb \
	    $(UNIT_TOP_MODELS) $(UNIT_TOP_RTL) $(UNIT_TOP_BENCH) > $(UNIT_TOP_DIR)/tiles_$*/build.log 2>&1 \
	    || { tail -30 $(UNIT_TOP_DIR)/tiles_$*/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs: every test at each tile count
# ----------------------------------------------------------------------------

unit-top: unit-top-build
	for n in $(UNIT_TOP_TILES); do \
	    $(UNIT_TOP_DIR)/tiles_$$n/cluster_top_tb +test=all > $(UNIT_TOP_DIR)/tiles_$$n.log 2>&1; \
	    echo "TILES=$$n"; \
	    grep -E "FIGURE|SUMMARY|ERROR|BENCH" $(UNIT_TOP_DIR)/tiles_$$n.log | head -40; \
	    grep -q "^BENCH PASS" $(UNIT_TOP_DIR)/tiles_$$n.log || exit 1; \
	done

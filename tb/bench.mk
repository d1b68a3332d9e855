# ============================================================================
# bench.mk : cluster testbench build and runs
# ============================================================================

# Included ahead of the flow targets, so the default goal is left as it was
SIM_SAVED_GOAL := $(.DEFAULT_GOAL)

SIM_DIR     := build/sim
SIM_BENCH   := tb/proj_cluster_tb.sv
SIM_MODELS  := $(wildcard tb/models/*.v)
SIM_PROGRAM := $(SIM_DIR)/obj/proj_cluster_tb
SIM_PERIOD  := 0.9375

# RTL files and run plusargs come from design.json
ifndef SIM_RTL
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
SIM_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

SIM_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 \
             -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
             --x-initial unique --x-assign unique \
             --top-module proj_cluster_tb --Mdir $(SIM_DIR)/obj -o proj_cluster_tb \
             -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: sim sim-build sim-one

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

sim-build: $(SIM_PROGRAM)

$(SIM_PROGRAM): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One log a run, named as the sign-off bench check names it
sim: $(SIM_PROGRAM)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    name=$$(echo $$run | tr -d '+'); \
	    start=$$(date +%s.%N); \
	    $(SIM_PROGRAM) +verilator+seed+1 $$args +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/run.$$name.log 2>&1; \
	    end=$$(date +%s.%N); \
	    verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $(SIM_DIR)/run.$$name.log | grep -v '^ *$$' | tail -1); \
	    printf '%-20s %6.1f s  %s\n' $$name $$(awk "BEGIN { print $$end - $$start }") "$$verdict"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

sim-one: $(SIM_PROGRAM)
	$(SIM_PROGRAM) +verilator+seed+1 +test=$(RUN) $(SIM_ARGS) +period_ns=$(SIM_PERIOD) | tee $(SIM_DIR)/run.test=$(RUN).log
	@grep -v -e '^- ' -e '^FIGURE ' $(SIM_DIR)/run.test=$(RUN).log | grep -v '^ *$$' | tail -1 | grep -qx 'BENCH PASS'

.DEFAULT_GOAL := $(SIM_SAVED_GOAL)

# ============================================================================
# bench.mk : cluster testbench build and runs
# ============================================================================

# Included ahead of the flow targets, so the default goal is left as it was
SIM_SAVED_GOAL := $(.DEFAULT_GOAL)

SIM_DIR     := build/sim
SIM_MODELS  := $(wildcard tb/models/*.v)
SIM_PROGRAM := $(SIM_DIR)/obj/proj_cluster_tb
SIM_CHECKED := $(SIM_DIR)/checked/proj_cluster_tb
SIM_PERIOD  := 0.9375

# RTL files, bench files and run plusargs come from design.json, and the
# white-box bench from the extra bench of the cluster's sign-off configuration
ifndef SIM_RTL
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
SIM_BENCH       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_RUNS        := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_EXTRA       := python3 -c 'import sys, tomllib; print(" ".join(a.replace(" ", ",") for a in tomllib.load(open("signoff/proj_cluster.toml", "rb"))["extra_bench"][0][sys.argv[1]]))'
SIM_CHECK_BENCH := $(shell $(SIM_EXTRA) files)
SIM_CHECK_RUNS  := $(shell $(SIM_EXTRA) plusargs)

SIM_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 \
             -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
             --x-initial unique --x-assign unique \
             --top-module proj_cluster_tb -o proj_cluster_tb \
             -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# Runs of one program: the program, its runs and the log prefix. One log a
# run, named as the sign-off bench check names it.
define SIM_LOOP
	@failed=0; \
	for run in $(2); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    name=$$(echo $$run | tr -d '+'); \
	    start=$$(date +%s.%N); \
	    $(1) +verilator+seed+1 $$args +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$(3)$$name.log 2>&1; \
	    end=$$(date +%s.%N); \
	    verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $(SIM_DIR)/$(3)$$name.log | grep -v '^ *$$' | tail -1); \
	    printf '%-28s %6.1f s  %s\n' $(3)$$name $$(awk "BEGIN { print $$end - $$start }") "$$verdict"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
endef

.PHONY: sim sim-main sim-checked sim-build sim-one

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

sim-build: $(SIM_PROGRAM) $(SIM_CHECKED)

$(SIM_PROGRAM): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) --Mdir $(SIM_DIR)/obj $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/build.log; exit 1; }

$(SIM_CHECKED): $(SIM_RTL) $(SIM_MODELS) $(SIM_CHECK_BENCH)
	mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) --Mdir $(SIM_DIR)/checked $(SIM_MODELS) $(SIM_RTL) $(SIM_CHECK_BENCH) > $(SIM_DIR)/checked.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/checked.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

sim:
	@status=0; \
	$(MAKE) --no-print-directory sim-main || status=1; \
	$(MAKE) --no-print-directory sim-checked || status=1; \
	exit $$status

sim-main: $(SIM_PROGRAM)
	$(call SIM_LOOP,$(SIM_PROGRAM),$(SIM_RUNS),run.)

sim-checked: $(SIM_CHECKED)
	$(call SIM_LOOP,$(SIM_CHECKED),$(SIM_CHECK_RUNS),checked.)

sim-one: $(SIM_PROGRAM)
	$(SIM_PROGRAM) +verilator+seed+1 +test=$(RUN) $(SIM_ARGS) +period_ns=$(SIM_PERIOD) | tee $(SIM_DIR)/run.test=$(RUN).log
	@grep -v -e '^- ' -e '^FIGURE ' $(SIM_DIR)/run.test=$(RUN).log | grep -v '^ *$$' | tail -1 | grep -qx 'BENCH PASS'

.DEFAULT_GOAL := $(SIM_SAVED_GOAL)

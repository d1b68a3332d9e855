# ============================================================================
# scripts.mk : own checks, sweeps, reset and bench fault runs
# ============================================================================

# Included ahead of the flow targets, so the default goal is left as it was
VERIF_SAVED_GOAL := $(.DEFAULT_GOAL)

.PHONY: tiles-sweep workload reset-xcheck bench-faults

# Workload run of the cluster bench at TILES 10 to 16, table in build/verif/tiles
tiles-sweep:
	scripts/tiles_sweep.sh

# Workload run with bound trace probes: latency, occupancy, build/workload
workload:
	scripts/workload.sh

# Icarus run from power-up, log in build/verif/xcheck
reset-xcheck:
	scripts/reset_xcheck.sh

# White-box checks of the bench against planted RTL faults, logs in build/verif/faults
bench-faults:
	scripts/bench_faults.sh

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The targets that signoff does not judge, and flat timing. Each check prints
# one PASS or FAIL line, and logs and tables go to build/checks. They read the
# routed levels; PLACED=1 reads the placed databases with placement
# estimates instead, and any database, netlist or SPEF can be given by name.

.PHONY: check-tile check-top floorplan-tile floorplan-top slvt-tile slvt-top
.PHONY: clock-skew-tile clock-skew-top stage-slack unit-slack-tile unit-slack-top flat-timing ir-split check-faults

CHECKS        := build/checks
CHECK_THREADS := 4
CHECK         := scripts/run_check.sh
CHECK_ROUTE   := openroad -no_splash -threads $(CHECK_THREADS) -exit
CHECK_STA     := sta -no_splash -threads $(CHECK_THREADS) -exit

# The Makefile sets the same default after this file is read
VARIANT ?= base

TILE_RESULTS := build/flow/proj_tile/$(VARIANT)/results/asap7/proj_tile/base
TOP_RESULTS  := build/flow/proj_cluster/$(VARIANT)/results/asap7/proj_cluster/base

ifeq ($(PLACED),1)
TILE_DB      ?= $(TILE_RESULTS)/3_place.odb
TOP_DB       ?= $(TOP_RESULTS)/3_place.odb
TILE_SPEF    ?=
TOP_SPEF     ?=
TILE_NETLIST ?= $(CHECKS)/placed/proj_tile.v
TOP_NETLIST  ?= $(CHECKS)/placed/proj_cluster.v
else
TILE_DB      ?= $(TILE_RESULTS)/6_final.odb
TOP_DB       ?= $(TOP_RESULTS)/6_final.odb
TILE_SPEF    ?= $(TILE_RESULTS)/6_final.spef
TOP_SPEF     ?= $(TOP_RESULTS)/6_final.spef
TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
endif

# Sign-off folders whose reports give the levels' IR drop and slack
TILE_RUN ?= build/signoff/proj_tile
TOP_RUN  ?= build/signoff/proj_cluster

check-tile:
	@status=0; \
	for target in floorplan-tile slvt-tile clock-skew-tile stage-slack; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

check-top:
	@status=0; \
	for target in floorplan-top slvt-top clock-skew-top; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

floorplan-tile:
	@$(CHECK) "floorplan proj_tile" $(CHECKS)/proj_tile/floorplan.log \
	    env LEVEL=proj_tile DATABASE=$(TILE_DB) $(CHECK_ROUTE) scripts/check_floorplan.tcl

floorplan-top:
	@$(CHECK) "floorplan proj_cluster" $(CHECKS)/proj_cluster/floorplan.log \
	    env LEVEL=proj_cluster DATABASE=$(TOP_DB) $(CHECK_ROUTE) scripts/check_floorplan.tcl

slvt-tile:
	@$(CHECK) "slvt_share proj_tile" $(CHECKS)/proj_tile/slvt_share.log \
	    env LEVEL=proj_tile DATABASE=$(TILE_DB) $(CHECK_ROUTE) scripts/slvt_share.tcl

slvt-top:
	@$(CHECK) "slvt_share proj_cluster" $(CHECKS)/proj_cluster/slvt_share.log \
	    env LEVEL=proj_cluster DATABASE=$(TOP_DB) $(CHECK_ROUTE) scripts/slvt_share.tcl

# The tile's insertion at each corner is written for the top's balance
clock-skew-tile:
	@status=0; \
	for corner in slow fast; do \
	    $(CHECK) "clock_skew proj_tile $$corner" $(CHECKS)/proj_tile/clock_skew_$$corner.log \
	        env LEVEL=proj_tile CORNER=$$corner DATABASE=$(TILE_DB) SPEF=$(TILE_SPEF) \
	        INSERTION=$(CHECKS)/proj_tile/insertion_$$corner.txt $(CHECK_ROUTE) scripts/clock_skew.tcl || status=1; \
	done; \
	exit $$status

clock-skew-top:
	@status=0; \
	for corner in slow fast; do \
	    $(CHECK) "clock_skew proj_cluster $$corner" $(CHECKS)/proj_cluster/clock_skew_$$corner.log \
	        env LEVEL=proj_cluster CORNER=$$corner DATABASE=$(TOP_DB) SPEF=$(TOP_SPEF) \
	        INSERTION=$(CHECKS)/proj_tile/insertion_$$corner.txt $(CHECK_ROUTE) scripts/clock_skew.tcl || status=1; \
	done; \
	exit $$status

# STAGE_TABLE=runs/tile_stage_slack.rst renews the run record's table
STAGE_TABLE ?= $(CHECKS)/proj_tile/stage_slack.rst

stage-slack:
	@$(CHECK) stage_slack $(CHECKS)/proj_tile/stage_slack.log \
	    env DATABASE=$(TILE_DB) SPEF=$(TILE_SPEF) TABLE=$(STAGE_TABLE) \
	    $(CHECK_ROUTE) scripts/stage_slack.tcl

# UNIT_TILE_TABLE=runs/unit_slack_tile.rst renews the committed table. A
# database without a SPEF is timed on estimates, and UNIT_ESTIMATE picks
# placement or global_routing.
UNIT_TILE_TABLE ?= $(CHECKS)/proj_tile/unit_slack.rst
UNIT_TOP_TABLE  ?= $(CHECKS)/proj_cluster/unit_slack.rst
UNIT_ESTIMATE   ?= placement

unit-slack-tile:
	@$(CHECK) unit_slack $(CHECKS)/proj_tile/unit_slack.log \
	    env LEVEL=proj_tile DATABASE=$(TILE_DB) SPEF=$(TILE_SPEF) ESTIMATE=$(UNIT_ESTIMATE) \
	    TABLE=$(UNIT_TILE_TABLE) $(CHECK_ROUTE) scripts/unit_slack.tcl

unit-slack-top:
	@$(CHECK) unit_slack $(CHECKS)/proj_cluster/unit_slack.log \
	    env LEVEL=proj_cluster DATABASE=$(TOP_DB) SPEF=$(TOP_SPEF) ESTIMATE=$(UNIT_ESTIMATE) \
	    TABLE=$(UNIT_TOP_TABLE) $(CHECK_ROUTE) scripts/unit_slack.tcl

# Netlists and estimated parasitics of the placed levels
$(CHECKS)/placed/proj_tile.v: $(TILE_RESULTS)/3_place.odb scripts/views.tcl
	LEVEL=proj_tile DATABASE=$< VIEWS=$(CHECKS)/placed $(CHECK_ROUTE) scripts/views.tcl

$(CHECKS)/placed/proj_cluster.v: $(TOP_RESULTS)/3_place.odb scripts/views.tcl
	LEVEL=proj_cluster DATABASE=$< VIEWS=$(CHECKS)/placed $(CHECK_ROUTE) scripts/views.tcl

# Flat timing needs a SPEF of each level. Placement estimates are timed on
# an ideal clock (FLAT_ESTIMATED=1), since the placed top has no tree.
ifeq ($(PLACED),1)
FLAT_INPUTS    := $(TILE_NETLIST) $(TOP_NETLIST)
FLAT_TILE_SPEF ?= $(CHECKS)/placed/proj_tile.spef
FLAT_TOP_SPEF  ?= $(CHECKS)/placed/proj_cluster.spef
FLAT_ESTIMATED ?= 1
else
FLAT_INPUTS    :=
FLAT_TILE_SPEF ?= $(TILE_SPEF)
FLAT_TOP_SPEF  ?= $(TOP_SPEF)
FLAT_ESTIMATED ?= 0
endif
FLAT_SPEF := TOP_SPEF=$(FLAT_TOP_SPEF) TILE_SPEF=$(FLAT_TILE_SPEF) SPEF_ESTIMATED=$(FLAT_ESTIMATED)

flat-timing: $(FLAT_INPUTS)
	@status=0; \
	for corner in slow fast; do \
	    $(CHECK) "flat_timing $$corner" $(CHECKS)/flat/flat_$$corner.log \
	        env CORNER=$$corner TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) $(FLAT_SPEF) \
	        REPORTS=$(CHECKS)/flat "LEVEL_RUNS=$(TILE_RUN) $(TOP_RUN)" $(CHECK_STA) scripts/flat_timing.tcl || status=1; \
	done; \
	exit $$status

ir-split:
	@$(CHECK) ir_split $(CHECKS)/ir_split.log tclsh scripts/ir_split.tcl $(TILE_RUN) $(TOP_RUN)

# ----------------------------------------------------------------------------
# Faults for the own checks
# ----------------------------------------------------------------------------

# Each check runs on a copy with a planted fault and must fail with the
# expected line. The clock faults need a database with a built tree.
FAULTS       := $(CHECKS)/faults
CLOCK_TILE_DB ?= $(TILE_DB)
CLOCK_TOP_DB  ?= $(TOP_DB)

# $(call caught,NAME,EXPECTED,COMMAND): the command fails and prints EXPECTED
caught = if $(3) > $(FAULTS)/$(1).out 2>&1; then echo "fault $(1): missed, the check passed"; exit 1; fi; \
         grep -h -e '^FAIL' -e '$(2)' $(FAULTS)/$(1).out $(FAULTS)/$(1).log 2>/dev/null | sort -u; \
         grep -q -e '$(2)' $(FAULTS)/$(1).out $(FAULTS)/$(1).log 2>/dev/null || { echo "fault $(1): failed without '$(2)'"; exit 1; }; \
         echo "fault $(1): caught"

check-faults: $(FLAT_INPUTS)
	@mkdir -p $(FAULTS)
	@LEVEL=proj_tile DATABASE=$(TILE_DB) FAULTY=$(FAULTS)/tile_floorplan.odb $(CHECK_ROUTE) scripts/floorplan_fault.tcl > $(FAULTS)/plant.log 2>&1
	@$(call caught,floorplan_tile,FAIL port evt_valid,\
	    $(CHECK) "floorplan proj_tile" $(FAULTS)/floorplan_tile.log env LEVEL=proj_tile DATABASE=$(FAULTS)/tile_floorplan.odb $(CHECK_ROUTE) scripts/check_floorplan.tcl)
	@LEVEL=proj_cluster DATABASE=$(TOP_DB) FAULTY=$(FAULTS)/top_floorplan.odb $(CHECK_ROUTE) scripts/floorplan_fault.tcl >> $(FAULTS)/plant.log 2>&1
	@$(call caught,floorplan_top,FAIL channel of 11.978 um,\
	    $(CHECK) "floorplan proj_cluster" $(FAULTS)/floorplan_top.log env LEVEL=proj_cluster DATABASE=$(FAULTS)/top_floorplan.odb $(CHECK_ROUTE) scripts/check_floorplan.tcl)
	@$(call caught,floorplan_top_scan,FAIL port scan_in.0. is on south M7,\
	    $(CHECK) "floorplan proj_cluster" $(FAULTS)/floorplan_top_scan.log env LEVEL=proj_cluster DATABASE=$(FAULTS)/top_floorplan.odb $(CHECK_ROUTE) scripts/check_floorplan.tcl)
	@LEVEL=proj_tile FAULT=slvt DATABASE=$(TILE_DB) FAULTY=$(FAULTS)/tile_slvt.odb $(CHECK_ROUTE) scripts/plant_fault.tcl >> $(FAULTS)/plant.log 2>&1
	@$(call caught,slvt_share,FAIL slvt_share,\
	    $(CHECK) "slvt_share proj_tile" $(FAULTS)/slvt_share.log env LEVEL=proj_tile DATABASE=$(FAULTS)/tile_slvt.odb $(CHECK_ROUTE) scripts/slvt_share.tcl)
	@LEVEL=proj_tile FAULT=stage DATABASE=$(TILE_DB) FAULTY=$(FAULTS)/tile_stage.odb $(CHECK_ROUTE) scripts/plant_fault.tcl >> $(FAULTS)/plant.log 2>&1
	@$(call caught,stage_slack,FAIL stage_slack: spread,\
	    $(CHECK) stage_slack $(FAULTS)/stage_slack.log env DATABASE=$(FAULTS)/tile_stage.odb SPEF=$(TILE_SPEF) \
	    TABLE=$(FAULTS)/stage_slack.rst $(CHECK_ROUTE) scripts/stage_slack.tcl)
	@LEVEL=proj_tile FAULT=clock DATABASE=$(CLOCK_TILE_DB) FAULTY=$(FAULTS)/tile_clock.odb $(CHECK_ROUTE) scripts/plant_fault.tcl >> $(FAULTS)/plant.log 2>&1
	@$(call caught,clock_skew_tile,registers have no clock arrival,\
	    $(CHECK) "clock_skew proj_tile slow" $(FAULTS)/clock_skew_tile.log env LEVEL=proj_tile CORNER=slow DATABASE=$(FAULTS)/tile_clock.odb \
	    SPEF=$(TILE_SPEF) INSERTION=$(FAULTS)/insertion_slow.txt $(CHECK_ROUTE) scripts/clock_skew.tcl)
	@LEVEL=proj_cluster FAULT=sram DATABASE=$(CLOCK_TOP_DB) FAULTY=$(FAULTS)/top_sram.odb $(CHECK_ROUTE) scripts/plant_fault.tcl >> $(FAULTS)/plant.log 2>&1
	@$(call caught,clock_skew_top,gen_bank\[0\].u_image_bank.u_sram.u_ram clocked,\
	    $(CHECK) "clock_skew proj_cluster slow" $(FAULTS)/clock_skew_top.log env LEVEL=proj_cluster CORNER=slow DATABASE=$(FAULTS)/top_sram.odb \
	    SPEF=$(TOP_SPEF) INSERTION=$(CHECKS)/proj_tile/insertion_slow.txt $(CHECK_ROUTE) scripts/clock_skew.tcl)
	@$(call caught,ir_split,FAIL ir_split: VDD,\
	    $(CHECK) ir_split $(FAULTS)/ir_split.log tclsh scripts/ir_split.tcl tests/cases/ir_split/tile_over tests/cases/ir_split/top)
	@$(call caught,ir_split_missing,FAIL ir_split: proj_tile: no sign-off report,\
	    $(CHECK) ir_split $(FAULTS)/ir_split_missing.log tclsh scripts/ir_split.tcl $(FAULTS)/no_run tests/cases/ir_split/top)
	@awk '/^\*D_NET/ { count++ } count % 2 == 0' $(FLAT_TILE_SPEF) > $(FAULTS)/tile_half.spef
	@$(call caught,flat_timing,no parasitics on the net of gen_tile,\
	    $(CHECK) "flat_timing slow" $(FAULTS)/flat_timing.log env CORNER=slow TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) \
	    $(FLAT_SPEF) TILE_SPEF=$(FAULTS)/tile_half.spef REPORTS=$(FAULTS) $(CHECK_STA) scripts/flat_timing.tcl)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

.PHONY: scan-shift-tile scan-shift-top scan-shift-fault

# The placed databases by default. Set SCAN_TILE_DATABASE and
# SCAN_TOP_DATABASE to the final ones once they are built.
SCAN_TILE_DATABASE ?= build/flow/proj_tile/base/results/asap7/proj_tile/base/3_place.odb
SCAN_TOP_DATABASE  ?= build/flow/proj_cluster/base/results/asap7/proj_cluster/base/3_place.odb
SCAN_SHIFT_DIR     ?= build/verif/scan_shift

scan-shift-tile:
	scripts/scan_shift.sh --level proj_tile --database $(SCAN_TILE_DATABASE) --out $(SCAN_SHIFT_DIR)/proj_tile

# The tile instances are simulated as the tile's own netlist
scan-shift-top:
	scripts/scan_shift.sh --level proj_cluster --database $(SCAN_TOP_DATABASE) \
	    --tile-database $(SCAN_TILE_DATABASE) --out $(SCAN_SHIFT_DIR)/proj_cluster

# Passes only when both damaged copies of the tile fail, in the trace and in
# the simulation: SI pins swapped between two chains, and one SE tied low
scan-shift-fault:
	@mkdir -p $(SCAN_SHIFT_DIR)
	@for fault in swap scan_enable; do \
	    log=$(SCAN_SHIFT_DIR)/fault_$$fault.log; \
	    scripts/scan_shift.sh --level proj_tile --database $(SCAN_TILE_DATABASE) \
	        --out $(SCAN_SHIFT_DIR)/fault_$$fault --fault $$fault > $$log; \
	    status=$$?; \
	    cat $$log; \
	    [ $$status -eq 1 ] || { echo "scan-shift-fault: the $$fault run ended with $$status, not 1"; exit 1; }; \
	    grep -q '^FAIL ' $$log || { echo "scan-shift-fault: the trace missed the $$fault fault"; exit 1; }; \
	    grep -q '^SCAN CHAIN .* FAIL$$' $$log || { echo "scan-shift-fault: the simulation missed the $$fault fault"; exit 1; }; \
	done
	@echo "SCAN SHIFT FAULT PASS: both damaged netlists fail"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: views

# GDS, LEF, Liberty at three corners, netlist, SPEF and the SDC of each mode,
# of the routed top and the tile, each read back; see build/views/MANIFEST.
# The top's sessions take the tile's views from where
# flow/proj_cluster/setup.tcl reads them.
VIEWS              ?= build/views
VIEWS_THREADS      := 2
VIEWS_TILE_RESULTS ?= $(TILE_RESULTS)
VIEWS_TOP_RESULTS  ?= $(TOP_RESULTS)
VIEWS_TILE_REPORTS ?= build/flow/proj_tile/$(VARIANT)/reports/asap7/proj_tile/base
VIEWS_TOP_REPORTS  ?= build/flow/proj_cluster/$(VARIANT)/reports/asap7/proj_cluster/base
VIEWS_TOP_TILE      = $(PROJECT_ROOT)/build/flow/proj_tile/$(VARIANT)/results/asap7/proj_tile/base

views:
	VIEWS=$(VIEWS) THREADS=$(VIEWS_THREADS) TILE_RESULTS=$(VIEWS_TILE_RESULTS) TOP_RESULTS=$(VIEWS_TOP_RESULTS) \
	    TILE_REPORTS=$(VIEWS_TILE_REPORTS) TOP_REPORTS=$(VIEWS_TOP_REPORTS) TOP_TILE_VIEWS=$(VIEWS_TOP_TILE) \
	    scripts/views.sh

.DEFAULT_GOAL := $(VERIF_SAVED_GOAL)

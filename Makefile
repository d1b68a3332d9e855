# ============================================================================
# Makefile : project build, flow stages and checks
# ============================================================================

-include model/model.mk
-include model/murphi/murphi.mk
-include tb/bench.mk
-include $(wildcard tb/unit/*.mk)
-include scripts/scripts.mk

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
VARIANT   ?= base

export FLOW_HOME VARIANT
export PROJECT_ROOT := $(CURDIR)

# Every flow step runs on 8 threads, and one flow job runs at a time. The
# top's detailed routing, the longest step, runs alone on 14 of the machine's
# 15 cores (ROUTE_CORES).
NUM_CORES   := 8
ROUTE_CORES := 14
.NOTPARALLEL:

# DFFHQx4 has Q but no scan twin, so it is barred and synthesis maps to the
# QN flops that flow/scan_swap.tcl replaces. The platform sets DONT_USE_CELLS
# after the design's config, so the list is given on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_BUILD := build/flow

# ----------------------------------------------------------------------------
# Sources by level
# ----------------------------------------------------------------------------

TILE_RTL := rtl/proj_tile.v $(filter-out rtl/proj_tile.v,$(sort $(wildcard rtl/tile_*.v))) rtl/clock_gate.v
TOP_RTL  := rtl/proj_cluster.v $(sort $(wildcard rtl/cluster_*.v)) rtl/sram_image.v rtl/sram_ratio.v $(TILE_RTL)

TILE_CONFIG := flow/common.mk flow/proj_tile/config.mk
TOP_CONFIG  := flow/common.mk flow/proj_cluster/config.mk

# ----------------------------------------------------------------------------
# Flow invocation
# ----------------------------------------------------------------------------

# $(call work,LEVEL): ORFS work folder of a level and variant
work    = $(FLOW_BUILD)/$(1)/$(VARIANT)
results = $(call work,$(1))/results/asap7/$(1)/base
reports = $(call work,$(1))/reports/asap7/$(1)/base
stamp   = $(call work,$(1))/stamps/$(2)

# $(call orfs,LEVEL,TARGETS[,CORES]): ORFS targets of one level, on
# NUM_CORES threads unless CORES is given
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
           WORK_HOME=$(CURDIR)/$(call work,$(1)) \
           NUM_CORES=$(if $(3),$(3),$(NUM_CORES)) \
           "DONT_USE_CELLS=$(DONT_USE)" \
           $(2)

# $(call stage,LEVEL,STAGE,OUTPUT,COMMAND,INPUTS[,CORES]): run a stage when its
# inputs' content or the flow's settings changed
stage = FLOW_SETTINGS='$(VARIANT) $(if $(6),$(6),$(NUM_CORES)) $(DONT_USE)' \
        flow/stage.sh $(call stamp,$(1),$(2)) $(3) '$(4)' -- $(5)

OPENROAD = openroad -no_splash -threads $(NUM_CORES) -exit

.PHONY: tile-synth tile-floorplan tile-gplace tile-place tile-report tile-cts tile-grt tile-route tile-final
.PHONY: tile-abstract tile-abstract-placed tile-check tile-images
.PHONY: top-yosys top-synth top-floorplan top-gplace top-place top-report top-repair top-cts top-grt top-grt-repair top-route top-final top-eco
.PHONY: top-power-sources top-check top-images
.PHONY: flow-tile flow-top cells clean-flow

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

tile-synth:
	@$(call stage,proj_tile,synth,$(call results,proj_tile)/1_synth.odb,\
	    $(call orfs,proj_tile,do-yosys-canonicalize do-yosys do-1_synth),\
	    $(TILE_RTL) $(TILE_CONFIG) flow/proj_tile/flow.sdc constraints/proj_tile.func.sdc)

tile-floorplan: tile-synth
	@$(call stage,proj_tile,floorplan,$(call results,proj_tile)/2_floorplan.odb,\
	    $(call orfs,proj_tile,do-floorplan),\
	    $(call stamp,proj_tile,synth) $(TILE_CONFIG) flow/scan_swap.tcl \
	    flow/proj_tile/floorplan.tcl flow/proj_tile/pdn.tcl)

tile-gplace: tile-floorplan
	@$(call stage,proj_tile,gplace,$(call results,proj_tile)/3_3_place_gp.odb,\
	    $(call orfs,proj_tile,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp) && \
	    for mode in func shift; do \
	        LEVEL=proj_tile MODE=$$mode DATABASE=$(call results,proj_tile)/3_3_place_gp.odb $(OPENROAD) flow/check_flow.tcl || exit 1; \
	    done,\
	    $(call stamp,proj_tile,floorplan) $(TILE_CONFIG) flow/post_global_place.tcl flow/scan_stitch.tcl \
	    flow/check_flow.tcl flow/proj_tile/setup.tcl \
	    constraints/proj_tile.func.sdc constraints/proj_tile.shift.sdc)

tile-place: tile-gplace
	@$(call stage,proj_tile,place,$(call results,proj_tile)/3_place.odb,\
	    $(call orfs,proj_tile,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc),\
	    $(call stamp,proj_tile,gplace) $(TILE_CONFIG))

tile-report: tile-place
	@$(call stage,proj_tile,report,$(call reports,proj_tile)/placed_timing.rpt,\
	    LEVEL=proj_tile DATABASE=$(call results,proj_tile)/3_place.odb REPORTS=$(call reports,proj_tile) $(OPENROAD) flow/report_timing.tcl,\
	    $(call stamp,proj_tile,place) flow/report_timing.tcl flow/proj_tile/setup.tcl constraints/proj_tile.func.sdc)

# ----------------------------------------------------------------------------
# Tile clock tree, routing and final views
# ----------------------------------------------------------------------------

# $(call report,LEVEL,DATABASE,REPORT,CORNER,PARASITICS): timing of one corner
# on the built tree
report = LEVEL=$(1) DATABASE=$(2) REPORTS=$(call reports,$(1)) REPORT=$(3) CORNER=$(4) PARASITICS=$(5) \
         CLOCK_TREE=1 $(OPENROAD) flow/report_timing.tcl

tile-cts: tile-place
	@$(call stage,proj_tile,cts,$(call results,proj_tile)/4_cts.odb,\
	    $(call orfs,proj_tile,do-4_1_cts do-4_cts) && \
	    $(call report,proj_tile,$(call results,proj_tile)/4_cts.odb,cts_timing.rpt,slow,placement),\
	    $(call stamp,proj_tile,place) $(TILE_CONFIG) flow/proj_tile/clock.tcl flow/proj_tile/eco.tcl flow/clock_sinks.tcl \
	    flow/proj_tile/flow.sdc constraints/proj_tile.func.sdc flow/report_timing.tcl)

tile-grt: tile-cts
	@$(call stage,proj_tile,grt,$(call results,proj_tile)/5_1_grt.odb,\
	    $(call orfs,proj_tile,do-5_1_grt) && \
	    $(call report,proj_tile,$(call results,proj_tile)/5_1_grt.odb,grt_timing.rpt,slow,global_routing),\
	    $(call stamp,proj_tile,cts) $(TILE_CONFIG))

tile-route: tile-grt
	@$(call stage,proj_tile,route,$(call results,proj_tile)/5_route.odb,\
	    $(call orfs,proj_tile,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc),\
	    $(call stamp,proj_tile,grt) $(TILE_CONFIG))

# Final database, netlist, parasitics and GDS, then routed timing at both
# corners, each in a session of its own. Clock buffers that leave a
# register over the TT clock slew target get their SLVT twin first.
tile-final: tile-route
	@$(call stage,proj_tile,final,$(call results,proj_tile)/6_final.gds,\
	    $(call orfs,proj_tile,do-6_1_fill do-6_1_fill.sdc) && \
	    for step in find swap; do \
	        STEP=$$step DATABASE=$(call results,proj_tile)/6_1_fill.odb LIST=$(call results,proj_tile)/clock_slew.txt \
	        $(OPENROAD) flow/proj_tile/clock_slew.tcl || exit 1; \
	    done && \
	    $(call orfs,proj_tile,do-6_final.sdc do-6_report do-gds) && \
	    for corner in slow fast; do \
	        $(call report,proj_tile,$(call results,proj_tile)/6_final.odb,final_timing_$$corner.rpt,$$corner,$(call results,proj_tile)/6_final.spef) || exit 1; \
	    done,\
	    $(call stamp,proj_tile,route) $(TILE_CONFIG) flow/proj_tile/clock_slew.tcl flow/report_timing.tcl \
	    constraints/proj_tile.func.sdc)

# The top's views of the routed tile: LEF, and Liberty with the tile's
# insertion delay at each corner
tile-abstract: tile-final
	@$(call stage,proj_tile,abstract,$(call results,proj_tile)/proj_tile.lef,\
	    for corner in slow typical fast; do \
	        CORNER=$$corner DATABASE=$(call results,proj_tile)/6_final.odb SPEF=$(call results,proj_tile)/6_final.spef \
	        VIEWS=$(call results,proj_tile) $(OPENROAD) flow/abstract.tcl || exit 1; \
	    done,\
	    $(call stamp,proj_tile,final) flow/abstract.tcl flow/proj_tile/setup.tcl constraints/proj_tile.func.sdc)

# Early views from the placed tile, with an ideal clock, for the top's early
# sign-off in CI. They stay in a folder of their own, so that the routed
# views are never mixed with them.
tile-abstract-placed: tile-place
	@$(call stage,proj_tile,abstract_placed,$(call results,proj_tile)/placed/proj_tile.lef,\
	    for corner in slow typical fast; do \
	        CORNER=$$corner DATABASE=$(call results,proj_tile)/3_place.odb VIEWS=$(call results,proj_tile)/placed \
	        $(OPENROAD) flow/abstract.tcl || exit 1; \
	    done,\
	    $(call stamp,proj_tile,place) flow/abstract.tcl flow/proj_tile/setup.tcl constraints/proj_tile.func.sdc)

tile-check: tile-place
	LEVEL=proj_tile DATABASE=$(call results,proj_tile)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

tile-images: tile-place tile-final
	flow/image.sh proj_tile $(call results,proj_tile)/3_place.odb runs/proj_tile_placed.png
	flow/image.sh proj_tile $(call results,proj_tile)/6_final.odb runs/proj_tile_routed.png

flow-tile: tile-report tile-abstract tile-check

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# Yosys alone gives the top's cell count before the tile's views exist. The
# macros are placed by the floorplan script, so ORFS's macro placer is skipped.
top-yosys:
	@$(call stage,proj_cluster,yosys,$(call results,proj_cluster)/1_2_yosys.v,\
	    $(call orfs,proj_cluster,do-yosys-canonicalize do-yosys),\
	    $(TOP_RTL) $(TOP_CONFIG) flow/proj_cluster/flow.sdc constraints/proj_cluster.func.sdc)

top-synth: top-yosys tile-abstract
	@$(call stage,proj_cluster,synth,$(call results,proj_cluster)/1_synth.odb,\
	    $(call orfs,proj_cluster,do-1_synth),\
	    $(call stamp,proj_cluster,yosys) $(call stamp,proj_tile,abstract) $(TOP_CONFIG))

top-floorplan: top-synth
	@$(call stage,proj_cluster,floorplan,$(call results,proj_cluster)/2_floorplan.odb,\
	    $(call orfs,proj_cluster,do-2_1_floorplan) && \
	    cp $(call results,proj_cluster)/2_1_floorplan.odb $(call results,proj_cluster)/2_2_floorplan_macro.odb && \
	    $(call orfs,proj_cluster,do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc),\
	    $(call stamp,proj_cluster,synth) $(TOP_CONFIG) flow/scan_swap.tcl \
	    flow/proj_cluster/floorplan.tcl flow/proj_cluster/tapcell.tcl flow/proj_cluster/pdn.tcl \
	    flow/proj_cluster/fastroute.tcl)

top-gplace: top-floorplan
	@$(call stage,proj_cluster,gplace,$(call results,proj_cluster)/3_3_place_gp.odb,\
	    $(call orfs,proj_cluster,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp) && \
	    for mode in func shift; do \
	        LEVEL=proj_cluster MODE=$$mode DATABASE=$(call results,proj_cluster)/3_3_place_gp.odb $(OPENROAD) flow/check_flow.tcl || exit 1; \
	    done,\
	    $(call stamp,proj_cluster,floorplan) $(TOP_CONFIG) flow/proj_cluster/stages.tcl flow/proj_cluster/place.tcl flow/post_global_place.tcl flow/scan_stitch.tcl \
	    flow/check_flow.tcl flow/proj_cluster/setup.tcl \
	    constraints/proj_cluster.func.sdc constraints/proj_cluster.shift.sdc)

top-place: top-gplace
	@$(call stage,proj_cluster,place,$(call results,proj_cluster)/3_place.odb,\
	    $(call orfs,proj_cluster,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc),\
	    $(call stamp,proj_cluster,gplace) $(TOP_CONFIG))

top-report: top-place
	@$(call stage,proj_cluster,report,$(call reports,proj_cluster)/placed_timing.rpt,\
	    LEVEL=proj_cluster DATABASE=$(call results,proj_cluster)/3_place.odb REPORTS=$(call reports,proj_cluster) $(OPENROAD) flow/report_timing.tcl,\
	    $(call stamp,proj_cluster,place) flow/report_timing.tcl flow/proj_cluster/setup.tcl constraints/proj_cluster.func.sdc)

# Timing repair on the placed database, as an estimate of what the repair
# after the clock tree can recover
top-repair: top-place
	@$(call stage,proj_cluster,repair,$(call reports,proj_cluster)/repaired_timing.rpt,\
	    $(call orfs,proj_cluster,do-3_6_place_repair_timing) && \
	    LEVEL=proj_cluster DATABASE=$(call results,proj_cluster)/3_6_place_repair_timing.odb REPORTS=$(call reports,proj_cluster) \
	    REPORT=repaired_timing.rpt $(OPENROAD) flow/report_timing.tcl,\
	    $(call stamp,proj_cluster,place) flow/report_timing.tcl flow/proj_cluster/setup.tcl constraints/proj_cluster.func.sdc)

# ----------------------------------------------------------------------------
# Top clock tree, routing and final views
# ----------------------------------------------------------------------------

top-cts: top-place
	@$(call stage,proj_cluster,cts,$(call results,proj_cluster)/4_cts.odb,\
	    $(call orfs,proj_cluster,do-4_1_cts do-4_cts) && \
	    $(call report,proj_cluster,$(call results,proj_cluster)/4_cts.odb,cts_timing.rpt,slow,placement),\
	    $(call stamp,proj_cluster,place) $(TOP_CONFIG) flow/proj_cluster/clock.tcl flow/proj_cluster/eco.tcl flow/proj_cluster/clock_common.tcl flow/proj_cluster/crossing_clock.tcl flow/proj_cluster/balance.tcl flow/proj_cluster/sram_clock.tcl flow/proj_cluster/scan_reorder.tcl flow/clock_sinks.tcl \
	    flow/proj_cluster/rc.tcl flow/proj_cluster/flow.sdc constraints/proj_cluster.func.sdc flow/report_timing.tcl)

# The flow's global route is kept as 5_1_grt_flow.odb for the repair below
top-grt: top-cts
	@$(call stage,proj_cluster,grt,$(call results,proj_cluster)/5_1_grt_flow.odb,\
	    $(call orfs,proj_cluster,do-5_1_grt) && \
	    $(call report,proj_cluster,$(call results,proj_cluster)/5_1_grt.odb,grt_timing.rpt,slow,global_routing) && \
	    cp $(call results,proj_cluster)/5_1_grt.odb $(call results,proj_cluster)/5_1_grt_flow.odb,\
	    $(call stamp,proj_cluster,cts) $(TOP_CONFIG) flow/proj_cluster/grt.tcl)

# Repair at global routing (flow/proj_cluster/grt_repair.tcl): the clock
# edits of flow/proj_cluster/clock_trim.tcl (delay buffers on the crossing
# bus spine and the tile pins, and the clock nets that
# flow/proj_cluster/clock_slew.tcl lists over the TT slew target on
# global-route parasitics), then slew, setup and hold at both corners. Its
# output replaces the flow's 5_1_grt.odb, which detailed routing reads.
top-grt-repair: top-grt
	@$(call stage,proj_cluster,grt_repair,$(call results,proj_cluster)/5_1_grt.odb,\
	    DATABASE=$(call results,proj_cluster)/5_1_grt_flow.odb LIST=$(call reports,proj_cluster)/clock_slew_grt.list \
	    $(OPENROAD) flow/proj_cluster/clock_slew.tcl && \
	    DATABASE=$(call results,proj_cluster)/5_1_grt_flow.odb OUTPUT=$(call results,proj_cluster)/5_1_grt_repair.odb \
	    CLOCK_SLEW_LIST=$(call reports,proj_cluster)/clock_slew_grt.list REPORTS=$(call reports,proj_cluster) \
	    SLEW_MARGIN=20 SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=12 $(OPENROAD) flow/proj_cluster/grt_repair.tcl && \
	    cp $(call results,proj_cluster)/5_1_grt_repair.odb $(call results,proj_cluster)/5_1_grt.odb && \
	    $(call report,proj_cluster,$(call results,proj_cluster)/5_1_grt.odb,grt_repair_timing.rpt,slow,global_routing),\
	    $(call stamp,proj_cluster,grt) flow/proj_cluster/grt_repair.tcl flow/proj_cluster/si_hold.tcl flow/proj_cluster/clock_trim.tcl flow/proj_cluster/clock_common.tcl flow/proj_cluster/tile_view.tcl \
	    flow/proj_cluster/clock_slew.tcl flow/proj_cluster/setup.tcl flow/proj_cluster/grt.tcl \
	    flow/proj_cluster/rc.tcl flow/proj_cluster/flow.sdc flow/report_timing.tcl)

top-route: top-grt-repair
	@$(call stage,proj_cluster,route,$(call results,proj_cluster)/5_route.odb,\
	    $(call orfs,proj_cluster,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(ROUTE_CORES)),\
	    $(call stamp,proj_cluster,grt_repair) $(TOP_CONFIG),$(ROUTE_CORES))

# The GDS merges the tile's layout
top-final: top-route
	@$(call stage,proj_cluster,final,$(call results,proj_cluster)/6_final.gds,\
	    $(call orfs,proj_cluster,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds) && \
	    for corner in slow fast; do \
	        $(call report,proj_cluster,$(call results,proj_cluster)/6_final.odb,final_timing_$$corner.rpt,$$corner,$(call results,proj_cluster)/6_final.spef) || exit 1; \
	    done,\
	    $(call stamp,proj_cluster,route) $(call stamp,proj_tile,final) $(TOP_CONFIG) flow/report_timing.tcl \
	    constraints/proj_cluster.func.sdc)

# Repair of the routed top on its extraction (flow/proj_cluster/eco_route.tcl):
# first the clock edits of flow/proj_cluster/clock_trim.tcl on the
# extraction (the crossing bus spine, the tile pins and the port registers
# aimed at the register mean, and the clock nets that
# flow/proj_cluster/clock_slew.tcl lists over the TT slew target), then
# slew, hold cells that failing setup paths no longer need, setup, and hold
# at SS, TT and FF; the new and resized cells are legalised around the
# locked rest, and every signal net is routed again from a whole global
# route. Its
# database is the fill step's output of the flow variant eco, whose final
# report and GDS the flow then makes as for the base variant.
#
# The stage repairs the routed top that is in the build folder: its inputs
# are that database's content, the tile's views and the tile's measured
# clock insertion (make clock-skew-tile), so it runs again whenever the
# routed top or they change. make top-final builds the routed top first.
ECO_RESULTS = $(call work,proj_cluster)/results/asap7/proj_cluster/eco
ECO_REPORTS = $(call work,proj_cluster)/reports/asap7/proj_cluster/eco
TILE_INSERTION_SLOW := $(CHECKS)/proj_tile/insertion_slow.txt
TILE_INSERTION_FAST := $(CHECKS)/proj_tile/insertion_fast.txt

top-eco:
	@$(call stage,proj_cluster,eco,$(ECO_RESULTS)/6_final.gds,\
	    mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) && \
	    DATABASE=$(call results,proj_cluster)/6_final.odb SPEF=$(call results,proj_cluster)/6_final.spef \
	    LIST=$(ECO_REPORTS)/clock_slew.list $(OPENROAD) flow/proj_cluster/clock_slew.tcl && \
	    DATABASE=$(call results,proj_cluster)/6_final.odb SPEF=$(call results,proj_cluster)/6_final.spef \
	    CLOCK_SLEW_LIST=$(ECO_REPORTS)/clock_slew.list \
	    TILE_INSERTION_SLOW=$(TILE_INSERTION_SLOW) TILE_INSERTION_FAST=$(TILE_INSERTION_FAST) \
	    OUTPUT=$(ECO_RESULTS)/6_1_fill.odb REPORTS=$(ECO_REPORTS) SLEW_MARGIN=20 SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=12 \
	    openroad -no_splash -threads $(ROUTE_CORES) -exit flow/proj_cluster/eco_route.tcl && \
	    cp $(call results,proj_cluster)/5_route.sdc $(call results,proj_cluster)/6_1_fill.sdc $(ECO_RESULTS)/ && \
	    $(call orfs,proj_cluster,FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds) && \
	    for corner in slow fast; do \
	        LEVEL=proj_cluster DATABASE=$(ECO_RESULTS)/6_final.odb REPORTS=$(ECO_REPORTS) REPORT=final_timing_$$corner.rpt \
	        CORNER=$$corner PARASITICS=$(ECO_RESULTS)/6_final.spef CLOCK_TREE=1 $(OPENROAD) flow/report_timing.tcl || exit 1; \
	    done,\
	    $(call results,proj_cluster)/6_final.odb $(call results,proj_cluster)/6_final.spef $(call results,proj_cluster)/6_1_fill.sdc \
	    $(call results,proj_tile)/proj_tile_slow.lib $(call results,proj_tile)/proj_tile_typical.lib $(call results,proj_tile)/proj_tile_fast.lib \
	    $(TILE_INSERTION_SLOW) $(TILE_INSERTION_FAST) $(TOP_CONFIG) \
	    flow/proj_cluster/eco_route.tcl flow/proj_cluster/clock_trim.tcl flow/proj_cluster/clock_common.tcl flow/proj_cluster/tile_view.tcl \
	    flow/proj_cluster/clock_slew.tcl flow/proj_cluster/setup.tcl flow/proj_cluster/grt.tcl flow/proj_cluster/rc.tcl flow/proj_cluster/flow.sdc \
	    constraints/proj_cluster.func.sdc flow/report_timing.tcl,$(ROUTE_CORES))

# Sign-off's feed points from the top's grid, one at each bump
top-power-sources: top-floorplan
	DATABASE=$(call results,proj_cluster)/2_floorplan.odb OUTPUT=signoff/proj_cluster.power.toml \
	    $(OPENROAD) scripts/power_sources.tcl

top-check: top-place
	LEVEL=proj_cluster DATABASE=$(call results,proj_cluster)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

top-images: top-place
	flow/image.sh proj_cluster $(call results,proj_cluster)/3_place.odb runs/proj_cluster_placed.png

flow-top: top-report top-check

# ----------------------------------------------------------------------------
# Whole build and sign-off
# ----------------------------------------------------------------------------

# Every level to GDS, then sign-off of both levels and every own check.
# The top's repair runs at global routing (top-grt-repair). The repair of
# the routed top (top-eco) is not part of this build: its routed result of
# runs/top_closure.rst section 16.4 timed worse than the top it repaired.
# Stages restart from the first whose inputs' content
# changed. The tile is signed off first, since the top's levels group reads
# its verdict. A failing check does not stop the ones after it, and the
# target fails if any of them failed.
SIGNOFF_JOBS := 4
SIGNOFF_TILE := SCAN_TILE_DATABASE=$(call results,proj_tile)/6_final.odb
SIGNOFF_TOP  := TOP_RUN=build/signoff/proj_cluster \
                SCAN_TOP_DATABASE=$(call results,proj_cluster)/6_final.odb SCAN_TILE_DATABASE=$(call results,proj_tile)/6_final.odb

.PHONY: signoff
signoff:
	@$(MAKE) --no-print-directory flow-tile tile-final tile-abstract top-power-sources top-final || exit 1; \
	status=0; \
	signoff run signoff/proj_tile.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/proj_tile || status=1; \
	signoff run signoff/proj_cluster.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/proj_cluster || status=1; \
	for target in check-tile scan-shift-tile reset-xcheck model-check; do \
	    $(MAKE) --no-print-directory $$target $(SIGNOFF_TILE) || status=1; \
	done; \
	for target in check-top flat-timing ir-split scan-shift-top; do \
	    $(MAKE) --no-print-directory $$target $(SIGNOFF_TOP) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "SIGNOFF ALL PASS"; else echo "SIGNOFF ALL FAIL: see the lines above"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

cells: tile-synth top-yosys
	@grep -H "Chip area\|cells$$" $(call reports,proj_tile)/synth_stat.txt $(call reports,proj_cluster)/synth_stat.txt

clean-flow:
	rm -rf $(call work,proj_tile) $(call work,proj_cluster)

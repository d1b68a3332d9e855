# ============================================================================
# config.mk : ORFS settings of the cluster top
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = proj_cluster
export DESIGN_NICKNAME = proj_cluster
export LEVEL_DIR       = $(PROJECT_ROOT)/flow/proj_cluster
export TILE_VIEWS      = $(PROJECT_ROOT)/build/flow/proj_tile/$(VARIANT)/results/asap7/proj_tile/base

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The tile's RTL is read for its ports only and kept as a black box
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/proj_cluster.v \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/cluster_*.v)) \
                       $(PROJECT_ROOT)/rtl/sram_image.v \
                       $(PROJECT_ROOT)/rtl/sram_ratio.v \
                       $(PROJECT_ROOT)/rtl/clock_gate.v \
                       $(PROJECT_ROOT)/rtl/proj_tile.v \
                       $(filter-out %/proj_tile.v,$(sort $(wildcard $(PROJECT_ROOT)/rtl/tile_*.v)))
export SDC_FILE          = $(LEVEL_DIR)/flow.sdc
export SYNTH_BLACKBOXES  = proj_tile

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(TILE_VIEWS)/proj_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Yosys keeps the tile a black box from its RTL, so the tile's timing view
# joins only the later steps
ifeq ($(filter do-yosys do-yosys-canonicalize,$(MAKECMDGOALS)),)
export ADDITIONAL_LIBS += $(TILE_VIEWS)/proj_tile_slow.lib
endif

# The SRAMs have a typical view only, which serves both corners
export SLOW_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(TILE_VIEWS)/proj_tile_slow.lib
export FAST_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(TILE_VIEWS)/proj_tile_fast.lib

# The tile's layout joins the GDS. The platform ships no layout of the
# fakeram macros, which stay empty boxes (GDS_ALLOW_EMPTY).
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds

# The platform gives M8 and M9 no resistance, which stops the final drop
# analysis (PSM-0021)
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/rc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA  = 0 0 580 350
export CORE_AREA = 0 0 580 350

export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export FOOTPRINT_TCL     = $(LEVEL_DIR)/floorplan.tcl
export TAPCELL_TCL       = $(LEVEL_DIR)/tapcell.tcl
export PDN_TCL           = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL     = $(LEVEL_DIR)/fastroute.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60

# Detailed routing's first pass left 21,625 of its 42,405 violations on M2,
# the cells' pin layer (9,294 end-of-line keep-outs, 3,693 shorts), so the
# global placer counts a site more on both sides of each cell. The same
# padding in the legaliser stopped the tree step's own legalisation, which
# runs at the stock reach (DPL-0036 on clock and repair buffers).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export PRE_GLOBAL_PLACE_TCL  = $(LEVEL_DIR)/stages.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place.tcl

# Repair buffers on wires that cross a tile row land over a tile, up to 43 um
# from the nearest row (DPL-0036 at the stock 500 sites and 100 rows)
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The flow's repair on global-route parasitics is left out. Its slew repair
# took 23 minutes, and its hold repair then mended about 24 of 7,927
# endpoints a minute, since each buffer reroutes nets; the repair after the
# tree has already run at both corners.
export SKIP_INCREMENTAL_REPAIR = 1

# The layers' derating for global routing itself, set apart from the
# placer's in grt.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt.tcl

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The flow's own arguments, with a violation report after every iteration,
# since the router writes its markers only at its end otherwise
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

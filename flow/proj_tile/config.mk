# ============================================================================
# config.mk : ORFS settings of the projector tile
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = proj_tile
export DESIGN_NICKNAME = proj_tile
export LEVEL_DIR       = $(PROJECT_ROOT)/flow/proj_tile

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/proj_tile.v \
                       $(filter-out %/proj_tile.v,$(sort $(wildcard $(PROJECT_ROOT)/rtl/tile_*.v))) \
                       $(PROJECT_ROOT)/rtl/clock_gate.v
export SDC_FILE      = $(LEVEL_DIR)/flow.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core sized from the scan netlist's area, long edge west to east. At an
# aspect of 0.81 the top's two rows of five tiles, its bank band and its
# strips come to about 3:2. The specification's 58% holds within three points for the placed and the
# routed tile (scripts/check_floorplan.tcl), and the tree, repair and hold
# buffers add 4 to 5 points: a core sized at 58 gave 62.3% routed (sources
# 522131b), one at 54 gave 53.5% placed and 58.1% routed (commit 5fd2b62).
export CORE_UTILIZATION  = 56
export CORE_ASPECT_RATIO = 0.81
export CORE_MARGIN       = 0.54

export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export FOOTPRINT_TCL     = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL           = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.66
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/post_global_place.tcl
export SCAN_CHAINS            = 6

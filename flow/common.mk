# ============================================================================
# common.mk : ORFS settings shared by tile and top
# ============================================================================

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PLATFORM      = asap7

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first gives the flip-flops and clock buffers. SLVT is held below the
# 28% cell limit by the flow's own Vt choice.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) gives ripple adders that miss the clock
# at SS, so ABC maps the adders from gates.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export TNS_END_PERCENT   = 100

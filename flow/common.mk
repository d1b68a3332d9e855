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
# at SS, so ABC maps the adders from gates. State machines keep the RTL's
# encoding: Yosys's recoding gave the setup engine's op_length and select
# registers new bits, and sign-off could then match 243 registers to the RTL
# by neither proof nor simulation.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export TNS_END_PERCENT   = 100

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Repair sees setup and hold at SS and hold at FF, as sign-off does. The lists
# expand after the platform has named its libraries, and each level adds its
# macros' views.
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# Most hold endpoints are scan inputs fed straight from the previous flop, so
# each picosecond of hold margin draws hundreds of buffers. Detailed routing
# then takes up to 11 ps of an endpoint's hold slack at FF against global
# routing's estimate (99.9% of endpoints within 9.5 ps on the tile), which
# left single scan inputs 0.7 and 0.1 ps short with margins of 5 and 8 ps.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 12

# Repair aims a fifth below the libraries' 0.32 ns slew limit. With no
# margin, routed wires left 13 tile pins up to 0.3259 ns at SS and 18 up to
# 0.3426 ns at FF.
export SLEW_MARGIN = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the flow's own repair
# after the tree is skipped and the level's eco.tcl reads the constraints
# again before it repairs. ORFS drops SDC_FILE before that stage, hence
# FLOW_SDC.
export FLOW_SDC               = $(LEVEL_DIR)/flow.sdc
export PRE_CTS_TCL            = $(LEVEL_DIR)/clock.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/eco.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing and reports
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS = 1

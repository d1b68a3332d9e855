# ============================================================================
# proj_tile.func.sdc : tile constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode, so the scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [get_ports clk]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered on both sides, and the top's side takes 60% of the
# period, so 562.5 ps of each cycle lies outside the tile.
set outside [at_mean_arrival clk]
set inputs  [all_inputs -no_clocks]

set_input_delay  {*}$outside -max 562.5 $inputs
set_input_delay  {*}$outside -min 0     $inputs
set_output_delay {*}$outside -max 562.5 [all_outputs]
set_output_delay {*}$outside -min 0     [all_outputs]

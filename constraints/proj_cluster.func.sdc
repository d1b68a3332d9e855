# ============================================================================
# proj_cluster.func.sdc : cluster constraints, functional mode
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

# The SRAMs have a typical view only, so their arcs carry 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [get_ports clk]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# Streams, reset and scan
set stream_inputs  [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_en scan_in*}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tlast m_axis_tvalid scan_out*}]

set_input_delay  {*}$outside -max 420 $stream_inputs
set_input_delay  {*}$outside -min 0   $stream_inputs
set_output_delay {*}$outside -max 420 $stream_outputs
set_output_delay {*}$outside -min 0   $stream_outputs

# Crossing bus
set_input_delay  {*}$outside -max 470 [get_ports xbus_in*]
set_input_delay  {*}$outside -min 0   [get_ports xbus_in*]
set_output_delay {*}$outside -max 470 [get_ports xbus_out*]
set_output_delay {*}$outside -min 0   [get_ports xbus_out*]

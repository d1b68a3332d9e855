# ============================================================================
# views.tcl : netlist and estimated parasitics of a placed level
# ============================================================================

# LEVEL, DATABASE and VIEWS come from the environment. The SPEF holds
# placement estimates, which stand in for extraction until the level is
# routed.

set level    $::env(LEVEL)
set database $::env(DATABASE)
set views    $::env(VIEWS)
set corner   slow
source $::env(PROJECT_ROOT)/flow/$level/setup.tcl

file mkdir $views
write_verilog $views/$level.v
estimate_parasitics -placement -spef_file $views/$level.spef
puts "views of $level written to $views"

# ============================================================================
# abstract.tcl : tile timing view of one corner and its LEF
# ============================================================================

# CORNER, DATABASE and VIEWS come from the environment, and SPEF names the
# routed tile's parasitics. Each corner is written in a session of its own:
# with several loaded, every view took the slow corner's clock-to-output,
# which hides hold misses at the top.

set corner   $::env(CORNER)
set database $::env(DATABASE)
set views    $::env(VIEWS)
source $::env(PROJECT_ROOT)/flow/proj_tile/setup.tcl

# The routed tile's arcs include its clock tree, so the top balances its own
# registers against the tile's insertion delay
set routed [info exists ::env(SPEF)]
if {$routed} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
}

# The clock port's driving cell would count into every arc of the model, so
# the constraints are read without it. Scan enable stays free, so that the
# view keeps the chains' arcs for the top's shift mode.
set constraints [open $::env(PROJECT_ROOT)/constraints/proj_tile.func.sdc]
set text [read $constraints]
close $constraints
regsub -line {^set_driving_cell .*\[get_ports clk\]$} $text {} text
eval $text
unset_case_analysis [get_ports scan_en]

if {$routed} {
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $views
write_timing_model -library_name proj_tile_$corner -cell_name proj_tile $views/proj_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/proj_tile.lef
}

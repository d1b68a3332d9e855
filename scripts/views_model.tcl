# ============================================================================
# views_model.tcl : timing model of one level and corner
# ============================================================================

# LEVEL, CORNER, DATABASE, SPEF, VIEWS and FIGURES come from the environment.
# flow/abstract.tcl is written for the tile. Its steps are run here with the
# level's name put in, so that the cluster's model is made the same way.

set level $::env(LEVEL)
set recipe [open $::env(PROJECT_ROOT)/flow/abstract.tcl]
set steps [string map [list proj_tile $level] [read $recipe]]
close $recipe
eval $steps

# ----------------------------------------------------------------------------
# Port figures for the read-back
# ----------------------------------------------------------------------------

# write_timing_model leaves derates and uncertainty out of its arcs, so the
# figures are taken without them
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
sta::find_requireds

proc port_vertex {port} {
    return [lindex [[sta::get_port_pin_error port $port] vertices] 0]
}

set figures [open $::env(FIGURES) w]
puts $figures "period [get_property [get_clocks clk] period]"
puts $figures "clock clk"

foreach port [all_outputs] {
    set late  [sta::vertex_worst_arrival_path [port_vertex $port] max]
    set early [sta::vertex_worst_arrival_path [port_vertex $port] min]
    if {$late eq "NULL" || $early eq "NULL"} {
        puts $figures "output [get_full_name $port] none"
        continue
    }
    puts $figures "output [get_full_name $port] [sta::time_sta_ui [$late arrival]] [sta::time_sta_ui [$early arrival]]"
}

proc drives {port} {
    set edges [[port_vertex $port] out_edge_iterator]
    set found [$edges has_next]
    $edges finish
    return $found
}

# An input that drives no pin, such as the unread s_axis_tlast, still has a
# path with a required time of 0, so it is left out
foreach port [all_inputs -no_clocks] {
    set late  [sta::vertex_worst_slack_path [port_vertex $port] max]
    set early [sta::vertex_worst_slack_path [port_vertex $port] min]
    if {$late eq "NULL" || $early eq "NULL" || ![drives $port]} {
        puts $figures "input [get_full_name $port] none"
        continue
    }
    puts $figures "input [get_full_name $port] [sta::time_sta_ui [$late required]] [sta::time_sta_ui [$early required]]"
}
close $figures

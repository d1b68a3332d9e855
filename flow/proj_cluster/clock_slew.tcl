# ============================================================================
# clock_slew.tcl : clock nets of the routed top over the TT slew target
# ============================================================================

# DATABASE is read at the typical corner, where sign-off judges clock slew
# (60 ps at every register clock pin), with SPEF (the routed top's
# extraction) when it is given and on global-route parasitics otherwise
# (DATABASE then holds a global route). Each clock net that leaves a
# register or SRAM clock pin over the target is written to LIST with its
# worst slew, for clock_trim.tcl in the repair at global routing
# (grt_repair.tcl) or of the routed top (eco_route.tcl). The routed top of sources 833fcbb
# left 210 pins over the limit (worst 114.7 ps, runs/top_closure.rst
# section 10.2): leaf nets whose loads lie 50 to 150 um apart or far from
# their buffer, and single buffers that drive an SRAM or a tile pin from
# 50 to 220 um away.
set corner   typical
set database $::env(DATABASE)
set target   57.0
source $::env(PROJECT_ROOT)/flow/proj_cluster/setup.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "the extraction"
} else {
    if {![grt::have_routes]} {
        utl::error FLW 992 "$database holds no global route and no SPEF was given"
    }
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    source $::env(PROJECT_ROOT)/flow/proj_cluster/rc.tcl
    set parasitics "global-route parasitics"
}

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/proj_cluster/flow.sdc
set_propagated_clock [all_clocks]
if {![info exists ::env(SPEF)]} {
    estimate_parasitics -global_routing
}

set nets {}
set pins 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        utl::error FLW 990 "[get_full_name $pin] has no slew"
    }
    if {$slew <= $target} continue
    incr pins
    set name [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
        dict set nets $name $slew
    }
}
set file [open $::env(LIST) w]
puts $file $nets
close $file
utl::info FLW 991 [format "%d clock pins on %d nets over %.1f ps at TT on %s" $pins [dict size $nets] $target $parasitics]

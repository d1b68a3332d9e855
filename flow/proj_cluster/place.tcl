# ============================================================================
# place.tcl : crossing-bus stages released, then scan chains and supplies
# ============================================================================

# stages.tcl held the stages FIRM through global placement. The detailed
# placer makes them legal, so they go back to PLACED.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_xbus.* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
if {$released != 576} {
    utl::error FLW 941 "$released crossing bus registers released, not 576"
}

source $::env(PROJECT_ROOT)/flow/post_global_place.tcl

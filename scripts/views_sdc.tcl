# ============================================================================
# views_sdc.tcl : one mode's constraints as sign-off reads them
# ============================================================================

# LEVEL, MODE, DATABASE, SPEF, OUTPUT and FIGURES come from the environment.
# The committed SDC is read on the routed level at the slow corner with the
# tree built, as in sign-off's own session, and written out resolved.

set level    $::env(LEVEL)
set database $::env(DATABASE)
set corner   slow
source $::env(PROJECT_ROOT)/flow/$level/setup.tcl

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.$::env(MODE).sdc

write_sdc -no_timestamp $::env(OUTPUT)

# Figures for the read-back
set figures [open $::env(FIGURES) w]
puts $figures "wns [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $figures "tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]"
puts $figures "hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]"
puts $figures "hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]"
foreach name [array names ::clock_arrival::chosen] {
    puts $figures "reference [lindex [split $name ,] 1]"
}
close $figures

# ============================================================================
# flow.sdc : cluster constraints as the flow reads them
# ============================================================================

source [file join $::env(PROJECT_ROOT) constraints/proj_cluster.func.sdc]

# Scan enable left free, so the flow times the shift paths at the functional
# period and repairs their hold
unset_case_analysis [get_ports scan_en]

# Scan enable is static in both modes, where sign-off holds it by case
# analysis. Its own paths to every SE pin are not timed here, so that they
# do not weigh in timing-driven placement or repair.
set_false_path -from [get_ports scan_en]

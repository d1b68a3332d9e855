# ============================================================================
# flow.sdc : cluster constraints as the flow reads them
# ============================================================================

source [file join $::env(PROJECT_ROOT) constraints/proj_cluster.func.sdc]

# Scan enable left free, so the flow times the shift paths at the functional
# period and repairs their hold
unset_case_analysis [get_ports scan_en]

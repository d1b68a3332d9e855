# ============================================================================
# drt.tcl : cluster detailed routing arguments, read ahead of the router
# ============================================================================

# The router's pass limit is 8, in place of the flow's 64. In the run of sources
# 522131b on 14 threads, pass 6 left 2 violations on M6 against a VSS via
# stack; pass 7 changed nothing, and pass 8 still had both half-way after
# about 6 minutes (runs/top_route.rst section 6.3). Up to the flow's 64
# passes that would take hours. What is left is to be mended on the routed
# database.
set ::env(DETAILED_ROUTE_ARGS) "-droute_end_iter 8 -verbose 1 -drc_report_iter_step 1"

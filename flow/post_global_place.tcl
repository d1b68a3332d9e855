# ============================================================================
# post_global_place.tcl : scan chains and supplies after global placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl

# Buffers from timing-driven placement join the supply nets
global_connect

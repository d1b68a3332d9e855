# ============================================================================
# grt.tcl : cluster layer derating for global routing
# ============================================================================

# The floorplan's fastroute.tcl sets the derating that the placer reads. The
# global route that detailed routing follows reads the values below, which
# are set here so that they can change without placing the top again.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.10

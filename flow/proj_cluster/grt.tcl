# ============================================================================
# grt.tcl : cluster layer derating for global routing
# ============================================================================

# The floorplan's fastroute.tcl sets the derating that the placer reads. The
# global route that detailed routing follows reads the values below, which
# are set here so that they can change without placing the top again.
#
# Detailed routing of the routed top of record took 3 h 9 min, and after its
# second and third passes most violations were end-of-line keep-outs on M2,
# spacing on M3 and shorts on both, at the cells' pins (runs/top_closure.rst
# section 12.4), while the global route had used 24% of M2 and 21% of M3.
# M2 and M3 are derated further so that the global route leaves them to pin
# access: a trial on the global route of record (scratch, 2 threads) routed
# with no overflow and 2.4% more wire, with M2's use falling from 564,850 to
# 384,367 and M3's from 628,732 to 525,778 gcell tracks, and M4 to M6
# taking the difference.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10

# ============================================================================
# fastroute.tcl : cluster global routing layers and their derating
# ============================================================================

# The stock quarter of every layer is kept for pin access on M2 and M3 only.
# M4 to M7 carry the crossbar trunks and the long wires across the bank band,
# which overflowed west to east in the band's middle columns with the stock
# derating, and they reach few pins.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.10

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

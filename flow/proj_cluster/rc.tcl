# ============================================================================
# rc.tcl : cluster layer parasitics, the platform's with M8 and M9
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Mesh resistances from the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

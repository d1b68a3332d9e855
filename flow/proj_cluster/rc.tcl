# ============================================================================
# rc.tcl : cluster layer parasitics, the platform's with M8 and M9
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Mesh resistances from the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform estimates clock wires at 51 mohm/um, while the tree is routed
# on M4 to M7 at 12 to 20. Set here, the tree step and every later session
# on placement estimates read the same clock wires. On a trial tree the
# project's report read -208.1 ps of setup with the platform's clock wires
# and -179.5 ps with these, against the tree step's own -179.4 ps.
set_wire_rc -clock -layer M5

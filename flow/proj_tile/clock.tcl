# ============================================================================
# clock.tcl : tile clock tree settings ahead of CTS
# ============================================================================

# The platform estimates clock wires at 51 mohm/um, while the tree is routed
# on M4 and M5 at about 19. With the real figure the builder spaces its
# BUFx12 buffers further apart and the insertion delay falls.
set_wire_rc -clock -layer M5

# Clock pins as they stand ahead of the tree
source $::env(PROJECT_ROOT)/flow/clock_sinks.tcl
record_clock_sinks

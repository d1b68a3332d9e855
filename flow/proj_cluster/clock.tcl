# ============================================================================
# clock.tcl : cluster clock tree settings ahead of CTS
# ============================================================================

# The platform estimates clock wires at 51 mohm/um, while the tree is routed
# on M4 to M7 at 12 to 20
set_wire_rc -clock -layer M5

# The tree builder would put the 32 SRAM clock pins on a macro tree of their
# own, balanced apart from the bank registers. They leave the clock nets
# here, and eco.tcl hangs each on its own bank's register tree once that is
# built. The tiles stay on the tree, which reads their insertion delay from
# their timing view.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set net  [get_nets -of_objects [get_pins $name/clk]]
    dict set ::sram_clocks $name [get_full_name $net]
    disconnect_pin $net [get_pins $name/clk]
}
utl::info FLW 950 "[dict size $::sram_clocks] SRAM clock pins taken off the tree"

# Clock pins as they stand ahead of the tree
source $::env(PROJECT_ROOT)/flow/clock_sinks.tcl
record_clock_sinks

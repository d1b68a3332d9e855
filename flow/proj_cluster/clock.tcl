# ============================================================================
# clock.tcl : cluster clock tree settings ahead of CTS
# ============================================================================

# The tree builder would put the 32 SRAM clock pins on a macro tree of their
# own, balanced apart from the bank registers, and it held the registers
# back behind a chain of delay buffers to meet the tiles, whose registers lie
# their own insertion delay (about 350 ps at SS) behind their pins. Both
# leave the clock nets here, so the tree serves registers and clock gates
# only. eco.tcl then gives each tile a buffered branch and hangs each SRAM
# on its bank's gated net through a buffer of its own.
set ::sram_clocks {}
set ::tile_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram_* $master]} {
        set group ::sram_clocks
    } elseif {$master eq "proj_tile"} {
        set group ::tile_clocks
    } else {
        continue
    }
    set name [$inst getName]
    set net  [get_nets -of_objects [get_pins $name/clk]]
    dict set $group $name [get_full_name $net]
    disconnect_pin $net [get_pins $name/clk]
}
utl::info FLW 950 "[dict size $::sram_clocks] SRAM and [dict size $::tile_clocks] tile clock pins taken off the tree"

# The crossing bus stages lie at the tree's far end, in the north strip, so
# they leave the tree too, and crossing_clock.tcl gives them a spine
set stage_pins 0
foreach pin [get_pins -hierarchical {u_xbus.first*/CLK u_xbus.bus_out*/CLK}] {
    disconnect_pin [get_nets -of_objects $pin] $pin
    incr stage_pins
}
if {$stage_pins != 576} {
    utl::error FLW 942 "$stage_pins crossing bus clock pins, not 576"
}

# Clock pins as they stand ahead of the tree
source $::env(PROJECT_ROOT)/flow/clock_sinks.tcl
record_clock_sinks

# ============================================================================
# clock.tcl : cluster clock tree settings ahead of CTS
# ============================================================================

# The tree builder would put the 32 SRAM clock pins on a macro tree of their
# own, balanced apart from the bank registers, and it held the registers
# back behind a chain of delay buffers to meet the tiles, whose registers lie
# their own insertion delay (about 350 ps at SS) behind their pins. Both
# leave the clock nets here, so the tree serves registers and clock gates
# only. eco.tcl then hangs each SRAM on the tree net whose arrival places it
# against its bank's registers, and gives each tile a buffered branch.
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

# Clock pins as they stand ahead of the tree
source $::env(PROJECT_ROOT)/flow/clock_sinks.tcl
record_clock_sinks

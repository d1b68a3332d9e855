# ============================================================================
# stages.tcl : crossing-bus stages fixed ahead of global placement
# ============================================================================

# Stage 1 goes at an eighth of the width and stage 2 at seven eighths, both
# in the north strip above the north tiles, so that the bus stays off the
# bank band. The port paths have only their 470 ps budgets, while the path
# between the stages has a whole cycle: with the stages at a third and two
# thirds, xbus_in missed setup at SS by 55.2 ps at global routing over its
# 190 um (runs/top_closure.rst section 13), and the path between the stages
# had +545.1 ps in an earlier routed top (runs/unit_slack_top.rst).
# Each stage is laid out by bit in rows of 48, 2.7 um apart to leave the
# strip's other wires room between them. The registers are held FIRM through
# global placement, which then places the inverters and repeaters between
# the stages where they belong, and place.tcl releases them to the detailed
# placer. Moved after global placement instead, the registers left their
# inverters where the placer had put them, and the bus between the stages
# took 925 ps at global routing, out and back along the strip. Fences made
# the global placer diverge (GPL-0304).

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width [expr {[$die dx] / double($scale)}]

set north_edge 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "proj_tile"} {
        set north_edge [expr {max($north_edge, [[$inst getBBox] yMax] / double($scale))}]
    }
}

set ::crossing_stages {}
foreach {pattern centre} [list {u_xbus.first*} [expr {$width / 8.0}] {u_xbus.bus_out*} [expr {7.0 * $width / 8.0}]] {
    set stage {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            regexp {\[(\d+)\\?\]} [$inst getName] -> bit
            lappend stage [list $bit $inst]
        }
    }
    if {[llength $stage] != 288} {
        utl::error FLW 940 "crossing bus stage $pattern has [llength $stage] registers, not 288"
    }
    foreach entry [lsort -integer -index 0 $stage] {
        lassign $entry bit inst
        set x [expr {$centre - 30.0 + ($bit % 48) * 1.25}]
        set y [expr {$north_edge + 3.0 + ($bit / 48) * 2.7}]
        $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
        $inst setPlacementStatus FIRM
    }
}

# ============================================================================
# power_sources.tcl : bump feed points of the cluster grid for sign-off
# ============================================================================

# DATABASE and OUTPUT come from the environment. Each rail's bumps stand on a
# 50 um pitch over the crossings of its own M9 and M8 straps, so every such
# crossing is one feed point on M9. Straps off that pitch, such as the edge
# straps that pdngen adds along the core's south side, carry no bump.
set pitch 50.0
set bump_phase {VDD {M9 29.2 M8 24.74} VSS {M9 4.2 M8 49.74}}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Centres in um of a net's straps on a layer that run at least 90% of the die
proc strap_centres {net layer} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {$layer eq "M9" && [$box getDY] >= 0.9 * [$die dy]} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scale}]
            } elseif {$layer eq "M8" && [$box getDX] >= 0.9 * [$die dx]} {
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scale}]
            }
        }
    }

    # Keep the straps under the bumps. The grid has two more sets of straps
    # a third and two thirds of the pitch on from the bump set, so the bump
    # set is named by its phase on the pitch (bump_phase): VDD bumps at
    # (29.2 + 50 i, 24.74 + 50 j) um and VSS bumps 25 um east and north of
    # them, the centres of the first strap set of flow/proj_cluster/pdn.tcl.
    set phase [dict get $::bump_phase $net $layer]
    set kept {}
    foreach centre $centres {
        set offset [expr {fmod($centre - $phase, $::pitch)}]
        if {abs($offset) < 0.1 || abs(abs($offset) - $::pitch) < 0.1} {
            lappend kept $centre
        }
    }
    return [lsort -real -unique $kept]
}

set output [open $::env(OUTPUT) w]
puts $output "# [string repeat = 76]"
puts $output "# proj_cluster.power.toml : bump feed points, written by power_sources.tcl"
puts $output "# [string repeat = 76]"
puts $output ""
puts $output "\[power\]"
foreach net {VDD VSS} {
    set points {}
    foreach y [strap_centres $net M8] {
        set row {}
        foreach x [strap_centres $net M9] {
            lappend row [format {["M9", %.2f, %.2f]} $x $y]
        }
        lappend points "    [join $row {, }],"
    }
    if {![llength $points]} {
        utl::error FLW 960 "$net has no full-length M8 and M9 straps"
    }
    puts $output "sources.$net = \["
    puts $output [join $points \n]
    puts $output "\]"
    utl::info FLW 961 "$net: [llength [strap_centres $net M9]] M9 straps by [llength [strap_centres $net M8]] M8 straps"
}
close $output

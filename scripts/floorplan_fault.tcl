# ============================================================================
# floorplan_fault.tcl : a placed level with floorplan faults planted
# ============================================================================

# DATABASE and FAULTY come from the environment, and LEVEL (proj_tile by
# default). In the tile the copy moves evt_valid to the west edge and opens
# the scan input of one flop. In the top it moves the second tile 2 um east,
# which widens its west channel past 10 um, and moves the scan input of a
# north tile's chain to the south edge. scripts/check_floorplan.tcl must
# report each of them.

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "proj_tile"}]
read_db $::env(DATABASE)
set block [ord::get_db_block]

if {$level eq "proj_tile"} {
    place_pin -pin_name evt_valid -layer M4 -location {0 40} -pin_size {0.048 0.048} -force_to_die_boundary

    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            [$inst findITerm SI] disconnect
            puts "opened the scan input of [$inst getName]"
            break
        }
    }
} else {
    set tile [$block findInst {gen_tile\[1\].u_tile}]
    lassign [$tile getLocation] x y
    $tile setPlacementStatus PLACED
    $tile setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
    $tile setPlacementStatus FIRM
    puts "moved [$tile getName] 2 um east"

    place_pin -pin_name {scan_in[0]} -layer M7 -location {20 0} -pin_size {0.032 0.072} -force_to_die_boundary
    puts "moved scan_in\[0\] to the south edge"
}

write_db $::env(FAULTY)

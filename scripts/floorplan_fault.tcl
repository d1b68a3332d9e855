# ============================================================================
# floorplan_fault.tcl : a placed tile with a moved pin and an open chain
# ============================================================================

# DATABASE and FAULTY come from the environment. The copy moves evt_valid to
# the west edge and opens the scan input of one flop, both of which
# scripts/check_floorplan.tcl must report.

read_db $::env(DATABASE)
set block [ord::get_db_block]

place_pin -pin_name evt_valid -layer M4 -location {0 40} -pin_size {0.048 0.048} -force_to_die_boundary

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        puts "opened the scan input of [$inst getName]"
        break
    }
}

write_db $::env(FAULTY)

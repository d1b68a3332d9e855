# ============================================================================
# pdn.tcl : cluster power grid, rails, M5 straps and an M8/M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M9 straps lie under the bumps, VDD at x = 29.2 + 50 i and VSS 25 um east
# of it, each rail on a 50 um pitch, and M8 follows the same pattern north
# (offsets count from the core's origin). Two more strap sets on each layer,
# a third and two thirds of the pitch on, give each rail a strap every
# 16.7 um with the rails alternating every 8.3 um, so no cell lies more than
# 8.3 um of M5 from its rail's mesh. With one extra set 12.5 um on, the
# rails came in pairs 37.5 um apart, and the worst drop lay midway between
# them. The bump set starts with VSS at x = 4.2 um, so the die's west end
# has its strap too. Signals do not use M8 or M9. M6 and M7 carry no
# straps, which leaves them to the crossing bus and the event bus, and M5
# reaches M8 by via stacks.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 23.4  -pitch 50  -offset 24.2   -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 23.4  -pitch 50  -offset 7.533  -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 23.4  -pitch 50  -offset 15.867 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 23.4  -pitch 50  -offset 4.2    -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 23.4  -pitch 50  -offset 12.533 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 23.4  -pitch 50  -offset 20.867 -starts_with GROUND

# A stack from an M5 strap to an M8 strap spanned the M8 strap's width with
# 20 cuts in one column, and its M6 and M7 pads broke M6's largest width of
# 0.64 um (M6.W.2, 634 markers). Seven cuts a column keep the pads at
# 0.522 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# SRAM supply pins are M4 bars across the macro: M5 straps over them join
# those bars to the mesh
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} \
    -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7

# The tile's M5 straps are its supply pins, reached from M8 by via stacks
define_pdn_grid -name tile -macro -cells proj_tile -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7

# ============================================================================
# check_flow.tcl : stop the flow on loose constraints, macros or supplies
# ============================================================================

# LEVEL, MODE and DATABASE come from the environment, one mode a session,
# since a second read_sdc adds to the first. The check fails on an
# unconstrained endpoint, a constraint that matches nothing, a macro that is
# not legally placed, or a supply pin that is not on the grid.

set level    $::env(LEVEL)
set mode     $::env(MODE)
set database $::env(DATABASE)
set corner   slow
source $::env(PROJECT_ROOT)/flow/$level/setup.tcl

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

sta::redirect_string_begin
read_sdc $::env(PROJECT_ROOT)/constraints/$level.$mode.sdc
set read_text [sta::redirect_string_end]
foreach line [split $read_text \n] {
    if {[regexp {not found|no valid objects|matches nothing} $line]} {
        lappend failures "$mode: $line"
    }
}

# OpenSTA passes no edge through an ICG whose SE is held at 1, which would
# leave every gated register unclocked in shift mode. The check frees scan
# enable there, so that it still finds the registers that are truly loose.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
set lines [split [string trim $setup_text] \n]
foreach line [lrange $lines 0 20] {
    if {$line ne ""} {
        lappend failures "$mode: $line"
    }
}
puts "$mode: constraints read and checked"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend boxes $name $box
}
puts "macros: [expr {[llength $boxes] / 2}] checked"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Cells are not yet legal after global placement, so the grid is checked as a
# floorplan and each cell's supply pins by their nets.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "$net: $message"
    }
}
puts "supplies: $open open supply pins"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "flow checks passed"

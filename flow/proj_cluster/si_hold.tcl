# ============================================================================
# si_hold.tcl : hold margin on the scan inputs, at global routing
# ============================================================================

# Sourced by grt_repair.tcl after its last repair, with its libraries,
# parasitics, place_of and settle. The routed top of sources 573cd5a missed
# hold at SS only on scan inputs (runs/top_closure.rst section 14.1): scan
# hops from the crossing bus stages into the ingress registers of tiles 0
# and 4 (-23.3 ps at SS, -8.3 ps at TT), whose capture clock came 90 ps
# after the launch clock, and which global routing had read above the
# repair's 12 ps margin. Such a hop crosses from one clock branch into
# another over a short wire, so its hold rests on the two branches'
# latencies, which detailed routing moves by some tens of ps. Each scan
# input whose capture register is clocked more than si_skew_floor after its
# launch register at either corner, and whose hold slack is below
# si_hold_margin, gets a hold buffer ahead of it, in passes, while its setup
# slack stays above si_setup_floor. Hops within a branch are left to the
# repair's margin: 17,301 of the scan inputs read below 45 ps on the first
# round's global route of the build of e7a7f8d.

set si_hold_margin 45e-12
set si_setup_floor 150e-12
set si_skew_floor  30e-12
set si_hold_cell   [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
if {$si_hold_cell eq ""} {
    utl::error FLW 985 "no HB1xp67_ASAP7_75t_L for the scan inputs' hold buffers"
}

# Slack in seconds; an unconstrained pin reads as infinite
proc si_slack {pin property} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack]} {
        return 1.0
    }
    return [sta::time_ui_sta $slack]
}

# Clock pin of the register that drives a scan input, through buffers and
# inverters, or nothing when it is a port or other logic
proc si_launch {pin} {
    for {set step 0} {$step < 12} {incr step} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return {}
        }
        set inst [$driver instance]
        set clock [get_pins -quiet -of_objects $inst -filter "is_clock == 1"]
        if {[llength $clock] == 1} {
            return $clock
        }
        set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return {}
        }
        set pin $inputs
    }
    return {}
}

# Capture clock arrival less launch clock arrival at both corners (max
# arrivals for the slow one, min for the fast one), or nothing when the
# scan input is not driven from a register
proc si_skews {pin} {
    set launch [si_launch $pin]
    if {![llength $launch]} {
        return {}
    }
    set capture [get_pins -of_objects [$pin instance] -filter "is_clock == 1"]
    set skews {}
    foreach property {arrival_max_rise arrival_min_rise} {
        set a [get_property $launch $property]
        set b [get_property $capture $property]
        if {![string is double -strict $a] || ![string is double -strict $b]} {
            return {}
        }
        lappend skews [sta::time_ui_sta [expr {$b - $a}]]
    }
    return $skews
}

proc si_short_pins {} {
    set short {}
    set near 0
    foreach pin [get_pins */SI] {
        set hold [si_slack $pin slack_min]
        if {$hold >= $::si_hold_margin} continue
        incr near
        set skews [si_skews $pin]
        if {![llength $skews] || max([lindex $skews 0], [lindex $skews 1]) <= $::si_skew_floor} continue
        set setup [si_slack $pin slack_max]
        if {$setup < $::si_setup_floor} {
            utl::warn FLW 986 [format "%s: hold %.1f ps, setup %.1f ps, capture clock %+.1f / %+.1f ps after launch, left without a hold buffer" \
                [get_full_name $pin] [expr {$hold * 1e12}] [expr {$setup * 1e12}] [expr {[lindex $skews 0] * 1e12}] [expr {[lindex $skews 1] * 1e12}]]
            continue
        }
        lappend short $pin
    }
    utl::info FLW 989 "$near scan inputs below [expr {$::si_hold_margin * 1e12}] ps of hold, [llength $short] of them across clock branches"
    return $short
}

set start [clock seconds]
set si_total 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set short [si_short_pins]
    utl::info FLW 987 "scan input hold pass $pass: [llength $short] scan inputs below [expr {$si_hold_margin * 1e12}] ps"
    if {![llength $short]} break
    global_route -start_incremental
    foreach pin $short {
        insert_buffer -buffer_cell [get_name $si_hold_cell] -load_pins $pin -location [place_of $pin] \
            -buffer_name si_hold -net_name si_hold_net
        incr si_total
    }
    detailed_placement -max_displacement {1000 200}
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_si_hold_$pass.rpt
    estimate_parasitics -global_routing
}
set short [si_short_pins]
utl::info FLW 988 "scan input hold: $si_total hold buffers, [llength $short] scan inputs still below [expr {$si_hold_margin * 1e12}] ps, [expr {[clock seconds] - $start}] s"
report_state "scan input hold"

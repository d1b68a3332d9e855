# ============================================================================
# eco.tcl : cluster SRAM clock taps and timing repair on the built tree
# ============================================================================

# Constraints again, now that the port budgets can count from the tree's
# mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
mend_clock_sinks
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# Each SRAM is clocked 30 to 60 ps ahead of the bank registers that drive
# its inputs, so that they launch after its edge and cover its 50 ps input
# hold, and its read path gains the same time. The tap is the net of the
# bank's gated tree, from the gate's output down to the last level above
# the leaf buffers, whose arrival lies nearest that window at both corners.
set ::early_low  30.0
set ::early_high 60.0

# Latency in ps of a pin's rising edge, on timing brought up to date by the
# caller. With both corners loaded, the late arrival is the slow corner's and
# the early one the fast corner's.
proc latency {pin corner} {
    set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
    set time [get_property $pin $property]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        utl::error FLW 954 "[get_full_name $pin] has no clock arrival"
    }
    return $time
}

# Nets of the clock tree below a net, each with its driving pin
proc tree_nets {net} {
    set found [list $net]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_property [$load instance] ref_name]
        if {![string match BUF* $cell] && ![string match CLKBUF* $cell]} continue
        set output [get_pins -of_objects [$load instance] -filter "direction == output"]
        set next [get_nets -quiet -of_objects $output]

        # The tree builder's dummy loads drive nothing
        if {$next eq "" || $next eq "NULL"} continue
        lappend found {*}[tree_nets $next]
    }
    return $found
}

# Distance of an offset from the window
proc outside {offset} {
    return [expr {max(0.0, $::early_low - $offset, $offset - $::early_high)}]
}

set corners {slow fast}
sta::worst_slack_cmd max
dict for {sram net_name} $::sram_clocks {
    set clock_pin [get_pins $sram/clk]
    set root      [get_nets $net_name]
    set candidates [tree_nets $root]

    # Bank registers that launch the SRAM's inputs, among the sinks of its tree
    set sinks {}
    foreach candidate $candidates {
        foreach load [get_pins -of_objects $candidate -filter "direction == input"] {
            dict set sinks [get_full_name $load] 1
        }
    }
    set inputs {}
    foreach pin [get_pins $sram/* -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
    set launch {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[dict exists $sinks [get_full_name $pin]]} {
                lappend launch $pin
            }
        }
    }
    if {![llength $launch]} {
        utl::error FLW 951 "no register of $net_name launches the inputs of $sram"
    }
    foreach corner $corners {
        set total 0.0
        foreach pin $launch {
            set total [expr {$total + [latency $pin $corner]}]
        }
        dict set registers $corner [expr {$total / [llength $launch]}]
    }

    # Tap with the least distance from the window over both corners
    set best {}
    foreach candidate $candidates {
        set driver [get_pins -of_objects $candidate -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set cost 0.0
        foreach corner $corners {
            set offset [expr {[dict get $registers $corner] - [latency $driver $corner]}]
            set cost [expr {$cost + [outside $offset] + 0.01 * abs($offset - 45.0)}]
        }
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $candidate]
        }
    }
    connect_pin [lindex $best 1] $clock_pin
    dict set taps $sram [list [lindex $best 1] $registers [llength $launch]]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Offsets as built
foreach {sram tap} $taps {
    lassign $tap net registers count
    set offsets {}
    foreach corner $corners {
        lappend offsets [format "%s %.1f ps" $corner [expr {[dict get $registers $corner] - [latency [get_pins $sram/clk] $corner]}]]
    }
    utl::info FLW 952 "$sram early by [join $offsets {, }] against $count registers, tap [get_full_name $net]"
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The strips west of the SRAMs were kept free for hold buffers on their
# inputs. Their blockages go now, so that the placer can use them.
set block [ord::get_db_block]
set freed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] <= 4.0 * [$block getDbUnitsPerMicron] + 1 && [$box getDY] > 100 * [$block getDbUnitsPerMicron]} {
        odb::dbBlockage_destroy $blockage
        incr freed
    }
}
utl::info FLW 953 "$freed hold-buffer strips freed"

# Placement's repair aims 20% below the slew limit, yet the routed top left
# 514 pins over it, mostly on long select nets of the unload mux, so the
# tree step repairs again with more margin
repair_design -slew_margin 35 -cap_margin 20

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Repair buffers on wires across a tile row land over a tile (DPL-0036 at
# the stock reach), as in placement
detailed_placement -max_displacement {1000 200}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

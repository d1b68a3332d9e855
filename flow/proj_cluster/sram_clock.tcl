# ============================================================================
# sram_clock.tcl : SRAM clock pins on their banks' gated nets
# ============================================================================

# Sourced by eco.tcl after the gated branches are balanced. Each SRAM is
# clocked 30 to 60 ps ahead of the bank registers that drive its inputs,
# so that they launch after its edge and cover its 50 ps input hold, and
# its read path gains the same time. A tree net's wire to the SRAM's clock
# pin took 20 to 130 ps for 21 to 142 um (runs/top_closure.rst section 7),
# so the pin joins the gate's output net through a buffer of its own beside
# the pin. Delay buffers then go ahead of that buffer, a few at a time,
# until the SRAM lies nearest the window at both corners. A delay buffer
# takes about 26 ps at SS and 17 at FF.
set early_low  30.0
set early_high 60.0
set sram_stage {slow 26.0 fast 17.0}

# Distance of an offset from the window, with a small pull to its centre
proc window_cost {offset} {
    return [expr {max(0.0, $::early_low - $offset, $offset - $::early_high) + 0.01 * abs($offset - 45.0)}]
}
set ::early_low  $early_low
set ::early_high $early_high

# Bank registers that launch each SRAM's inputs, among the sinks of its
# gated tree
set sram_registers {}
dict for {sram net_name} $::sram_clocks {
    set root [get_nets $net_name]
    set sinks {}
    foreach candidate [tree_nets $root] {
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
    dict set sram_registers $sram $launch
}
dict for {sram net_name} $::sram_clocks {
    connect_pin [get_nets $net_name] [get_pins $sram/clk]
}
estimate_parasitics -placement

# The SRAM's own buffer, 2 um west of its clock pin, on the pins' edge
set sram_inputs {}
dict for {sram net_name} $::sram_clocks {
    set box [[[sta::sta_to_db_inst [get_cells $sram]] findITerm clk] getBBox]
    set location [list [expr {[$box xMin] / double($::scale) - 2.0}] [expr {[$box yCenter] / double($::scale)}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $sram/clk] -location $location \
        -buffer_name sram_clock -net_name sram_clock_net
    dict set sram_inputs $sram [inserted_input [get_pins $sram/clk]]
}

proc sram_offsets {sram launch} {
    set offsets {}
    foreach corner $::corners {
        set total 0.0
        foreach pin $launch {
            set total [expr {$total + [latency $pin $corner]}]
        }
        dict set offsets $corner [expr {$total / [llength $launch] - [latency [get_pins $sram/clk] $corner]}]
    }
    return $offsets
}

set sram_delays 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set added 0
    dict for {sram launch} $sram_registers {
        set offsets [sram_offsets $sram $launch]
        set best {}
        for {set count 0} {$count <= 12} {incr count} {
            set cost 0.0
            foreach corner $::corners {
                set cost [expr {$cost + [window_cost [expr {[dict get $offsets $corner] - $count * [dict get $sram_stage $corner]}]]}]
            }
            if {![llength $best] || $cost < [lindex $best 1]} {
                set best [list $count $cost]
            }
        }
        set count [lindex $best 0]
        if {$count > 2} {
            set count [expr {int(ceil(0.8 * $count))}]
        }
        set input [dict get $sram_inputs $sram]
        lassign [[sta::sta_to_db_inst [$input instance]] getLocation] px py
        for {set stage 0} {$stage < $count} {incr stage} {
            insert_buffer -buffer_cell $buffer_cell -load_pins $input \
                -location [list [expr {$px / double($::scale)}] [expr {$py / double($::scale)}]] \
                -buffer_name sram_delay -net_name sram_delay_net
            set input [inserted_input $input]
            incr added
        }
        dict set sram_inputs $sram $input
    }
    incr sram_delays $added
    if {!$added} break
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Offsets as built
set outside_window 0
dict for {sram launch} $sram_registers {
    set offsets [sram_offsets $sram $launch]
    set text {}
    foreach corner $::corners {
        set offset [dict get $offsets $corner]
        lappend text [format "%s %.1f ps" $corner $offset]
        if {$offset < $early_low || $offset > $early_high} {
            incr outside_window
        }
    }
    utl::info FLW 952 "$sram early by [join $text {, }] against [llength $launch] registers"
}
utl::info FLW 983 "$sram_delays SRAM delay buffers; $outside_window SRAM and corner pairs outside $early_low to $early_high ps"

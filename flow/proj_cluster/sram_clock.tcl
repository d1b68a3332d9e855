# ============================================================================
# sram_clock.tcl : SRAM clock pins on their banks' gated nets
# ============================================================================

# Sourced by eco.tcl after the crossing bus spine and ahead of the gated
# branches' balance, which then moves each SRAM with its gate. Each SRAM is
# clocked 30 to 60 ps ahead of the mean of the registers that launch its
# inputs, so that they launch after its edge and cover its 50 ps input
# hold, and its read path gains the same time. A tree net's wire to the
# SRAM's clock pin took 20 to 130 ps for 21 to 142 um (runs/top_closure.rst
# section 7), so the pin joins its gate's output net through a buffer of
# its own beside the gate, which keeps the wire off the gate cell, and a
# second buffer beside the pin where the two lie more than 50 um apart.
# Delay buffers then go ahead of the first, a few at a time, until the SRAM
# lies nearest the window at both corners. A delay buffer takes about 26 ps
# at SS and 17 at FF.
set early_low  30.0
set early_high 60.0
set sram_stage {slow 26.0 fast 17.0}

# Distance of an offset from the window, with a small pull to its centre
proc window_cost {offset} {
    return [expr {max(0.0, $::early_low - $offset, $offset - $::early_high) + 0.01 * abs($offset - 45.0)}]
}
set ::early_low  $early_low
set ::early_high $early_high

# Registers that launch each SRAM's inputs, through any clock gate and on
# the free clock too, as the project's clock skew check counts them
set sram_registers {}
dict for {sram net_name} $::sram_clocks {
    set inputs {}
    foreach pin [get_pins $sram/* -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
    set launch {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        set ref [get_property $cell ref_name]
        if {[string match DFF* $ref] || [string match SDF* $ref]} {
            lappend launch [get_pins [get_full_name $cell]/CLK]
        }
    }
    if {![llength $launch]} {
        utl::error FLW 951 "no register launches the inputs of $sram"
    }
    dict set sram_registers $sram $launch
}
dict for {sram net_name} $::sram_clocks {
    connect_pin [get_nets $net_name] [get_pins $sram/clk]
}
estimate_parasitics -placement

# The SRAM's own buffer beside its gate, and a second one 2 um west of the
# clock pin, on the pins' edge, for a far SRAM
set sram_inputs {}
dict for {sram net_name} $::sram_clocks {
    set clock_pin [get_pins $sram/clk]
    set gate [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    lassign [[sta::sta_to_db_inst [$gate instance]] getLocation] gx gy
    set box [[[sta::sta_to_db_inst [get_cells $sram]] findITerm clk] getBBox]
    set pin_x [expr {[$box xMin] / double($::scale) - 2.0}]
    set pin_y [expr {[$box yCenter] / double($::scale)}]
    set far [expr {abs($gx / double($::scale) - $pin_x) + abs($gy / double($::scale) - $pin_y)}]
    set load $clock_pin
    if {$far > 50.0} {
        insert_buffer -buffer_cell $buffer_cell -load_pins $load -location [list $pin_x $pin_y] \
            -buffer_name sram_clock -net_name sram_clock_net
        set load [inserted_input $load]
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $load \
        -location [list [expr {$gx / double($::scale)}] [expr {$gy / double($::scale)}]] \
        -buffer_name sram_clock -net_name sram_clock_net
    dict set sram_inputs $sram [inserted_input $load]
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

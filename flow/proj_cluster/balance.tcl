# ============================================================================
# balance.tcl : gated clock branches moved to the registers' mean
# ============================================================================

# Sourced by eco.tcl right after the tree is built, ahead of the split
# net's delay stages and the branches of the tiles, the crossing bus and
# the SRAMs, which are then aimed at the mean that the balance leaves. The tree builder balances a gated branch against
# the free registers only coarsely: on the top of sources 833fcbb the
# registers of the 308 clock gates lay from 71 ps before to 50 ps after the
# mean at SS, 1,416 registers of 31 gates beyond 46.9 ps, among them the
# unload stream's port registers, and the crossing bus stages at the far end
# of the tree came 48 to 124 ps after it. Gates are moved first, outer gates
# ahead of inner ones, since a gate's move carries the gates below it:
#   early  delay buffers go ahead of the gate's clock pin, one for each
#          gate_stage of the offset
#   late   beyond gate_raise, the gate's clock pin moves up to the net
#          that feeds its tree buffer, which takes that buffer's delay
#          (35 to 45 ps at SS) off the branch, if the gate's enable has
#          gate_enable_margin of setup slack to give
set gate_margin 15.0
set gate_raise  25.0
set gate_enable_margin 60.0
set kept_for_enable 0
set gate_stage  {slow 26.0 fast 17.0}

# Clock gates above a gate's clock pin, through buffers
proc gate_depth {inst} {
    set depth 0
    set pin [get_pins [get_full_name $inst]/CLK]
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_property [$driver instance] ref_name]
        if {[string match ICG* $cell]} {
            incr depth
            set pin [get_pins [get_full_name [$driver instance]]/CLK]
        } elseif {[string match BUF* $cell]} {
            set pin [get_pins [get_full_name [$driver instance]]/A]
        } else {
            break
        }
    }
    return $depth
}

set gates {}
foreach inst [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $inst ref_name]]} {
        dict lappend gates [gate_depth $inst] $inst
    }
}

# Offsets of one depth are read before any gate of it moves. insert_buffer
# stops once connect_pin has changed a net since the last estimate
# (EST-0104), so each depth inserts its delay buffers first and moves its
# late gates after them.
proc gate_offset {inst} {
    set output [get_nets -quiet -of_objects [get_pins [get_full_name $inst]/GCLK]]
    if {$output eq ""} {
        return {}
    }
    set registers [gated_registers $output]
    if {![llength $registers]} {
        return {}
    }
    set offsets {}
    foreach corner $::corners {
        set total 0.0
        foreach pin $registers {
            set total [expr {$total + [latency $pin $corner]}]
        }
        lappend offsets [expr {$total / [llength $registers] - [dict get $::register_mean $corner]}]
    }
    return [list [llength $registers] {*}$offsets]
}

set delayed 0
set raised 0
set gate_index 0
foreach depth [lsort -integer [dict keys $gates]] {
    set moves {}
    foreach inst [dict get $gates $depth] {
        set reading [gate_offset $inst]
        if {[llength $reading]} {
            lappend moves [list $inst [lindex $reading 1]]
        }
    }
    foreach move $moves {
        lassign $move inst slow
        if {$slow >= -$gate_margin} continue
        set count [expr {int(round(-$slow / [dict get $gate_stage slow]))}]
        lassign [[sta::sta_to_db_inst $inst] getLocation] gx gy
        set load [get_pins [get_full_name $inst]/CLK]
        for {set stage 0} {$stage < $count} {incr stage} {
            insert_buffer -buffer_cell $buffer_cell -load_pins $load \
                -location [list [expr {$gx / double($::scale)}] [expr {$gy / double($::scale)}]] \
                -buffer_name gate_delay_${gate_index}_$stage -net_name gate_delay_${gate_index}_${stage}_net
            set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
            set load [get_pins [get_full_name [$driver instance]]/A]
        }
        incr delayed
        incr gate_index
    }
    foreach move $moves {
        lassign $move inst slow
        if {$slow <= $gate_raise} continue
        set clock_pin [get_pins [get_full_name $inst]/CLK]
        set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
        if {![string match BUF* [get_property [$driver instance] ref_name]]} continue

        # The gate's enable loses the tree buffer's delay, so a gate whose
        # enable lacks that much slack stays where it is
        set enable_slack [get_property [get_pins [get_full_name $inst]/ENA] slack_max]
        if {![string is double -strict $enable_slack] || $enable_slack < $gate_enable_margin} {
            incr kept_for_enable
            continue
        }
        set feed [get_nets -of_objects [get_pins [get_full_name [$driver instance]]/A]]
        disconnect_pin [get_nets -of_objects $clock_pin] $clock_pin
        connect_pin $feed $clock_pin
        incr raised
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}
set ::register_mean [register_mean]
utl::info FLW 973 [format "%d gated branches delayed, %d moved up a level, %d kept for their enable's slack; register mean %.1f ps slow, %.1f ps fast" \
    $delayed $raised $kept_for_enable [dict get $::register_mean slow] [dict get $::register_mean fast]]

# Gates left beyond the margin
set beyond 0
foreach depth [dict keys $gates] {
    foreach inst [dict get $gates $depth] {
        set reading [gate_offset $inst]
        if {![llength $reading]} continue
        lassign $reading count slow fast
        if {abs($slow) > 46.9 || abs($fast) > 46.9} {
            incr beyond
            utl::info FLW 974 [format "%s: %d registers at %+.1f ps slow, %+.1f ps fast from the mean" \
                [get_full_name $inst] $count $slow $fast]
        }
    }
}
utl::info FLW 975 "$beyond gated branches beyond 46.9 ps of the mean"


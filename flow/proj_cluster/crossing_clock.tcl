# ============================================================================
# crossing_clock.tcl : crossing-bus stage clock spine
# ============================================================================

# Sourced by eco.tcl after the tile branches. clock.tcl took the stage
# registers off the tree, whose far end is the north strip: on the tree
# they came 48 to 124 ps after the registers' mean at SS, and moving their
# leaves up the tree still left them up to 108 ps late (runs/top_closure.rst
# section 7). Every row of a
# stage (48 registers) gets a leaf buffer at its centre, the twelve leaves
# hang on one net midway between the stages, and a spine of buffers, one
# every 100 um, joins that net to the split net. The spine is far too
# early at first, so delay buffers then go at its start until the rows
# lie nearest crossing_target from the register mean at both corners.
# All rows share the spine, so they move together, and the spine's common
# path takes no derate between the two stages.
set crossing_target -10.0

set crossing_rows {}
foreach pin [get_pins -hierarchical {u_xbus.first*/CLK u_xbus.bus_out*/CLK}] {
    regexp {^u_xbus\.([a-z_]+)\\?\[(\d+)} [get_full_name [$pin instance]] -> stage bit
    dict lappend crossing_rows "$stage [expr {$bit / 48}]" $pin
}
if {[dict size $crossing_rows] != 12} {
    utl::error FLW 980 "crossing bus stage registers in [dict size $crossing_rows] rows, not 12"
}

# Spine end: midway between the stages, at the rows' mean height
set total_x 0.0
set total_y 0.0
set count 0
foreach pin [get_pins -hierarchical {u_xbus.first*/CLK u_xbus.bus_out*/CLK}] {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] px py
    set total_x [expr {$total_x + $px}]
    set total_y [expr {$total_y + $py}]
    incr count
}
set end_x [expr {$total_x / $count}]
set end_y [expr {$total_y / $count}]

# Every stage clock pin joins the split net, then the row leaves, the
# spine end and the spine are inserted from the registers back to it
foreach pin [get_pins -hierarchical {u_xbus.first*/CLK u_xbus.bus_out*/CLK}] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        disconnect_pin $net $pin
    }
    connect_pin $split $pin
}
estimate_parasitics -placement
set leaf_inputs {}
set row_index 0
dict for {row pins} $crossing_rows {
    set total_x 0.0
    set total_y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] px py
        set total_x [expr {$total_x + $px}]
        set total_y [expr {$total_y + $py}]
    }
    set location [list [expr {$total_x / [llength $pins] / double($::scale)}] [expr {$total_y / [llength $pins] / double($::scale)}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
        -buffer_name crossing_leaf_$row_index -net_name crossing_leaf_${row_index}_net
    lappend leaf_inputs [inserted_input [lindex $pins 0]]
    incr row_index
}
insert_buffer -buffer_cell $buffer_cell -load_pins $leaf_inputs \
    -location [list [expr {$end_x / double($::scale)}] [expr {$end_y / double($::scale)}]] \
    -buffer_name crossing_spine_end -net_name crossing_spine_end_net
set far [expr {(abs($end_x - $sx) + abs($end_y - $sy)) / double($::scale)}]
set stages [chain_stages $far]
set load [inserted_input [lindex $leaf_inputs 0]]
for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
    set fraction [expr {double($stage) / $stages}]
    set location [list [expr {($sx + ($end_x - $sx) * $fraction) / double($::scale)}] \
                       [expr {($sy + ($end_y - $sy) * $fraction) / double($::scale)}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $load -location $location \
        -buffer_name crossing_spine_$stage -net_name crossing_spine_${stage}_net
    set load [inserted_input $load]
}
set spine_start $load

# Rows' offsets from the register mean at both corners
proc crossing_offsets {} {
    set offsets {}
    foreach corner $::corners {
        set total 0.0
        set pins [get_pins -hierarchical {u_xbus.first*/CLK u_xbus.bus_out*/CLK}]
        foreach pin $pins {
            set total [expr {$total + [latency $pin $corner]}]
        }
        dict set offsets $corner [expr {$total / [llength $pins] - [dict get $::register_mean $corner]}]
    }
    return $offsets
}

# Delay buffers at the spine's start. A buffer there takes about 26 ps at
# SS and 17 at FF. The count that puts the rows nearest the target at the
# worse corner is worked out from the rows as timed, and four fifths of it
# go in at a time, since a buffer too many can't be taken out.
proc delay_count {offsets} {
    set best {}
    for {set count 0} {$count <= 40} {incr count} {
        set cost [expr {max(abs([dict get $offsets slow] + 26.0 * $count - $::crossing_target), \
                            abs([dict get $offsets fast] + 17.0 * $count - $::crossing_target))}]
        if {![llength $best] || $cost < [lindex $best 1]} {
            set best [list $count $cost]
        }
    }
    return [lindex $best 0]
}
set ::crossing_target $crossing_target
estimate_parasitics -placement
sta::worst_slack_cmd max
set ::register_mean [register_mean]
set offsets [crossing_offsets]
set delays 0
for {set round 0} {$round < 3} {incr round} {
    set count [delay_count $offsets]
    if {$count > 2} {
        set count [expr {int(ceil(0.8 * $count))}]
    }
    if {$count < 1} break
    lassign [[sta::sta_to_db_inst [$spine_start instance]] getLocation] px py
    for {set stage 0} {$stage < $count} {incr stage} {
        insert_buffer -buffer_cell $buffer_cell -load_pins $spine_start \
            -location [list [expr {$px / double($::scale)}] [expr {$py / double($::scale)}]] \
            -buffer_name crossing_delay_$delays -net_name crossing_delay_${delays}_net
        set spine_start [inserted_input $spine_start]
        incr delays
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set ::register_mean [register_mean]
    set offsets [crossing_offsets]
}
utl::info FLW 981 [format "crossing bus spine of %d buffers over %.1f um and %d delay buffers: stages at %+.1f ps slow, %+.1f ps fast from the mean" \
    $stages $far $delays [dict get $offsets slow] [dict get $offsets fast]]
foreach corner $::corners {
    set values {}
    foreach pin [get_pins -hierarchical {u_xbus.first*/CLK u_xbus.bus_out*/CLK}] {
        lappend values [expr {[latency $pin $corner] - [dict get $::register_mean $corner]}]
    }
    set values [lsort -real $values]
    utl::info FLW 982 [format "%s: crossing bus registers %+.1f to %+.1f ps from the mean" $corner [lindex $values 0] [lindex $values end]]
}

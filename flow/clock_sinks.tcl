# ============================================================================
# clock_sinks.tcl : clock pins left open by the tree builder
# ============================================================================

# The tree builder can leave a sink's clock pin unconnected: on the tile it
# dropped one of three clock gates that share a gated net, and the gate's 38
# registers were then clocked by nothing. Each level records its clock pins
# before the tree and joins any pin left open to the net that now serves
# most of its former neighbours of the same cell, else of any cell.

proc record_clock_sinks {} {
    set ::clock_sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match ICG* $master] && ![string match SDFH* $master] && ![string match DFF* $master]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict set ::clock_sinks [$inst getName] [list $master [[$iterm getNet] getName]]
    }
    utl::info FLW 960 "[dict size $::clock_sinks] clock pins recorded ahead of the tree"
}

proc mend_clock_sinks {} {
    set block [ord::get_db_block]
    set served {}
    set open {}
    dict for {name entry} $::clock_sinks {
        lassign $entry master before
        set net [[[$block findInst $name] findITerm CLK] getNet]
        if {$net eq "NULL"} {
            lappend open $name
        } else {
            dict lappend served [list $before $master] [$net getName]
            dict lappend served [list $before *] [$net getName]
        }
    }

    foreach name $open {
        lassign [dict get $::clock_sinks $name] master before
        set choices {}
        foreach key [list [list $before $master] [list $before *]] {
            if {[dict exists $served $key]} {
                set choices [dict get $served $key]
                break
            }
        }
        if {![llength $choices]} {
            utl::error FLW 961 "$name lost its clock and no other pin of $before has one"
        }
        set counts {}
        foreach choice $choices {
            dict incr counts $choice
        }
        set net [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        [[$block findInst $name] findITerm CLK] connect [$block findNet $net]
        utl::warn FLW 962 "$name/CLK was left open by the tree builder, joined to $net"
    }
    utl::info FLW 963 "[llength $open] clock pins left open by the tree builder"
}

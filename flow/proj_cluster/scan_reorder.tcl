# ============================================================================
# scan_reorder.tcl : top scan chains restitched by clock leaf
# ============================================================================

# Runs on the built tree, ahead of the hold repair. Each top chain keeps its
# ports and its flops, and only the order changes: flops that share a clock
# leaf buffer go together, so that most links see no skew. Tile chains pass
# through and are not touched.

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sinks_of {net} {
    set sinks [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc centre_of {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Index and distance of the entry nearest a point, in a list of {inst x y}
proc nearest {point entries} {
    lassign $point x0 y0
    set best 0
    set best_distance -1
    set i 0
    foreach entry $entries {
        lassign $entry inst x y
        set d [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best_distance < 0 || $d < $best_distance} {
            set best $i
            set best_distance $d
        }
        incr i
    }
    return [list $best $best_distance]
}

# SI pins and scan_out ports reached from a net through buffers
proc scan_sinks {net} {
    set pins  {}
    set ports {}
    set nets  [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend pins $iterm
            } elseif {[is_buffer $inst]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return [list $pins $ports]
}

# Flops of a chain in shift order, from scan_in to scan_out
proc chain_walk {index head} {
    set flops {}
    set seen  [dict create]
    set net   $head
    while {1} {
        lassign [scan_sinks $net] pins ports
        if {[llength $pins] > 1} {
            utl::error FLW 993 "chain $index forks after [llength $flops] flops: [llength $pins] SI pins on [$net getName]"
        }
        if {[llength $pins] == 0} {
            if {"scan_out\[$index\]" ni $ports} {
                utl::error FLW 994 "chain $index ends after [llength $flops] flops at [$net getName], not at scan_out\[$index\]"
            }
            return $flops
        }
        set inst [[lindex $pins 0] getInst]
        if {[dict exists $seen [$inst getName]]} {
            utl::error FLW 995 "chain $index loops back to [$inst getName]"
        }
        dict set seen [$inst getName] 1
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 994 "chain $index ends after [llength $flops] flops at an open QN, not at scan_out\[$index\]"
        }
    }
}

proc clock_leaf {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

# Clock gate above a leaf net, or free
proc gate_of {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return free
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return free
        }
        set net [$input getNet]
    }
}

# Links between two leaves and between two gate groups, and QN to SI length
proc chain_figures {flops} {
    set leaves 0
    set gates  0
    set length 0
    set previous ""
    foreach inst $flops {
        set leaf [clock_leaf $inst]
        if {$previous ne ""} {
            if {$leaf ne [clock_leaf $previous]} {
                incr leaves
                if {[gate_of [[$inst findITerm CLK] getNet]] ne [gate_of [[$previous findITerm CLK] getNet]]} {
                    incr gates
                }
            }
            incr length [distance [centre_of $previous] [centre_of $inst]]
        }
        set previous $inst
    }
    return [list $leaves $gates $length]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A top chain's scan_out is reached from a flop through buffers, where a
# tile chain's comes from a macro pin. The pairing of scan_in and scan_out
# by index is the stitcher's.
set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set driver [driver_of $net]
    while {$driver ne "" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
    }
    if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock]} {
        lappend chains $index
    }
}
if {[llength $chains] == 0} {
    utl::error FLW 996 "no top scan chains found"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

set gate_penalty [expr {20 * $scale}]
set total_flops  0
set total_before {0 0 0}
set total_after  {0 0 0}
set orders {}
foreach index $chains {

    # Head: past the port buffers, which stay
    set head [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
        set sinks [sinks_of $head]
        if {[llength $sinks] != 1 || [string match *dbBTerm* [lindex $sinks 0]]} break
        set inst [[lindex $sinks 0] getInst]
        if {![is_buffer $inst]} break
        set head [[$inst findITerm Y] getNet]
    }
    set driver [driver_of $head]
    if {$driver eq ""} {
        set point [centre_of [$block findBTerm "scan_in\[$index\]"]]
    } else {
        set point [centre_of [$driver getInst]]
    }

    set flops [chain_walk $index $head]

    # Leaf groups, each with its gate group and its flops' centres
    set members [dict create]
    set gates   [dict create]
    foreach inst $flops {
        set leaf [clock_leaf $inst]
        dict lappend members $leaf [list $inst {*}[centre_of $inst]]
        if {![dict exists $gates $leaf]} {
            dict set gates $leaf [gate_of [[$inst findITerm CLK] getNet]]
        }
    }

    # The next leaf is the nearest, but a change of gate group counts 20 um
    # extra. A link between gate groups sees the OCV on its unshared clock
    # path, and at FF a third of such links missed hold on the trial, while
    # links inside one leaf never did.
    set leaves [dict size $members]
    set order  {}
    set gate   ""
    while {[dict size $members]} {
        set best_leaf ""
        set best_cost -1
        dict for {leaf list} $members {
            set cost [lindex [nearest $point $list] 1]
            if {[dict get $gates $leaf] ne $gate} {
                set cost [expr {$cost + $gate_penalty}]
            }
            if {$best_cost < 0 || $cost < $best_cost} {
                set best_leaf $leaf
                set best_cost $cost
            }
        }
        set left [dict get $members $best_leaf]
        set members [dict remove $members $best_leaf]
        set gate [dict get $gates $best_leaf]

        # Nearest neighbour inside the leaf
        while {[llength $left]} {
            set i [lindex [nearest $point $left] 0]
            lassign [lindex $left $i] inst x y
            set left [lreplace $left $i $i]
            lappend order $inst
            set point [list $x $y]
        }
    }

    # The walk starts at the chain's ports, whose scan_in and scan_out lie
    # together, and is taken backwards, so that the last flop sits by
    # scan_out: in functional mode its output path has the 420 ps port
    # budget, where the scan_in side is held off by scan_en. Walked forwards,
    # chains ended as far as the north strip and missed that budget by up to
    # 30.6 ps at global routing (runs/top_closure.rst section 13).
    set order [lreverse $order]

    set before [chain_figures $flops]
    set after  [chain_figures $order]
    set total_before [lmap a $total_before b $before {expr {$a + $b}}]
    set total_after  [lmap a $total_after b $after {expr {$a + $b}}]
    incr total_flops [llength $flops]
    lappend orders $index $head $flops $order
    utl::info FLW 997 [format "chain %d: %d flops, %d leaves, leaf changes %d -> %d, gate changes %d -> %d, scan wire %.1f -> %.1f um" \
        $index [llength $flops] $leaves [lindex $before 0] [lindex $after 0] \
        [lindex $before 1] [lindex $after 1] [expr {[lindex $before 2] / double($scale)}] [expr {[lindex $after 2] / double($scale)}]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Buffers left behind an SI pin are kept as candidates, and any that drives
# nothing once the chain is moved is removed with its net. These are the
# tree step's hold buffers on the old links and placement's buffers that
# served a link alone.
set candidates {}
foreach {index head flops order} $orders {

    # Tail: the pin on the last flop's side of the scan_out path, which may
    # be a port or hold buffer input or the port itself
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set tail [$block findBTerm "scan_out\[$index\]"]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]] || [llength [sinks_of $net]] != 1} break
        set tail [[$driver getInst] findITerm A]
        set net [$tail getNet]
    }
    if {[driver_of $net] eq ""} {
        utl::error FLW 994 "scan_out\[$index\] has no driver"
    }

    set source $head
    foreach inst $order {
        set pin [$inst findITerm SI]
        set old [$pin getNet]
        if {$old ne $source} {
            set driver [driver_of $old]
            if {$driver ne "" && [is_buffer [$driver getInst]]} {
                lappend candidates [[$driver getInst] getName]
            }
            $pin disconnect
            $pin connect $source
        }
        set source [[$inst findITerm QN] getNet]
    }
    if {[$tail getNet] ne $source} {
        $tail disconnect
        $tail connect $source
    }
}

set removed 0
while {[llength $candidates]} {
    set candidates [lassign $candidates name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [sinks_of $output]] > 0} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
    incr removed
    if {$input ne "NULL"} {
        set driver [driver_of $input]
        if {$driver ne "" && [is_buffer [$driver getInst]]} {
            lappend candidates [[$driver getInst] getName]
        }
    }
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

foreach {index head flops order} $orders {
    set walked [chain_walk $index $head]
    if {[llength $walked] != [llength $flops]} {
        utl::error FLW 998 "chain $index has [llength $walked] flops after the reorder, not [llength $flops]"
    }
    set names_before [lsort [lmap inst $flops {$inst getName}]]
    set names_after  [lsort [lmap inst $walked {$inst getName}]]
    if {$names_before ne $names_after} {
        utl::error FLW 998 "chain $index holds other flops after the reorder"
    }
    if {$walked ne $order} {
        utl::error FLW 998 "chain $index does not walk in the planned order"
    }
}

utl::info FLW 999 [format "%d chains, %d flops: leaf changes %d -> %d, gate changes %d -> %d, scan wire %.1f -> %.1f um, %d buffers removed" \
    [llength $chains] $total_flops [lindex $total_before 0] [lindex $total_after 0] \
    [lindex $total_before 1] [lindex $total_after 1] \
    [expr {[lindex $total_before 2] / double($scale)}] [expr {[lindex $total_after 2] / double($scale)}] $removed]

# ============================================================================
# scan_stitch.tcl : stitch scan chains by location after global placement
# ============================================================================

# Each chain's port pair is a scan_out bit that no macro drives, seen through
# any port buffers (at the top, the tiles' chains pass straight through),
# with the scan_in bit of the same index. Flops are split evenly between the chains across the direction in
# which the chains' ports are spread, and each chain is walked in strips from
# its input towards its output. SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set strip [expr {2 * $scale}]
set chain_limit 1000

# ----------------------------------------------------------------------------
# Flops and chains
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend flops $inst
    }
}

# {net driver entry} at the far side of any port buffers from a port: the
# first net whose driver is not a buffer, that driver, and the pin on that
# net through which the port is reached
proc source_of {bterm} {
    set net   [$bterm getNet]
    set entry $bterm
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [list $net $driver $entry]
        }
        set entry [$driver findITerm A]
        set net [$entry getNet]
    }
    return [list NULL "" $entry]
}

# The net past any port buffers, walking forward while a buffer is the only load
proc past_buffers {net} {
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
}

set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    lassign [source_of $bterm] net driver
    if {$driver eq "" || ![[$driver getMaster] isBlock]} {
        lappend chains $index
    }
}

set count [llength $chains]
if {$count == 0 || [llength $flops] == 0} {
    utl::error FLW 920 "nothing to stitch: [llength $flops] open scan flops, $count chains"
}
# Chains over the limit are still stitched, so that placement goes on, and
# scripts/check_floorplan.tcl fails on them
if {[llength $flops] > $count * $chain_limit} {
    utl::warn FLW 921 "[llength $flops] flops need more than $count chains of $chain_limit"
}

# Centre of a port's pin, {x y}
proc pin_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains spread along the axis on which their inputs differ most
set xs {}
set ys {}
foreach index $chains {
    lassign [pin_centre "scan_in\[$index\]"] x y
    lappend xs $x
    lappend ys $y
}
set x_range [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set y_range [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
set spread [expr {$y_range > $x_range ? 1 : 0}]
set walk   [expr {1 - $spread}]

set ranked {}
foreach index $chains {
    lappend ranked [list [lindex [pin_centre "scan_in\[$index\]"] $spread] $index]
}
set chains {}
foreach entry [lsort -integer -index 0 $ranked] {
    lappend chains [lindex $entry 1]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Clock net of a flop, which names its gated clock domain before the tree
proc domain_of {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

# Flops walked in strips along axis $walk, from $start towards the far side.
# Within a strip the flops of one clock domain are taken together, turning
# at the end of each run, and the previous run's domain goes first. A link
# between two gated domains sees their skew, and at FF such links drew
# nearly every scan-input hold buffer (1,681 of 1,719 within 8 ps).
proc serpentine {flops walk start strip} {
    set across [expr {1 - $walk}]
    set placed {}
    foreach inst $flops {
        set location [$inst getLocation]
        set along [expr {abs([lindex $location $walk] - $start)}]
        lappend placed [list [expr {$along / $strip}] [lindex $location $across] $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
        lappend columns([lindex $entry 0]) [lindex $entry 2]
    }
    set ordered  {}
    set turn     0
    set previous ""
    foreach column [lsort -integer [array names columns]] {
        set runs {}
        foreach inst $columns($column) {
            dict lappend runs [domain_of $inst] $inst
        }
        set domains [dict keys $runs]
        set at [lsearch -exact $domains $previous]
        if {$at > 0} {
            set domains [linsert [lreplace $domains $at $at] 0 $previous]
        }
        foreach domain $domains {
            set members [dict get $runs $domain]
            if {$turn} {
                set members [lreverse $members]
            }
            lappend ordered {*}$members
            set turn [expr {1 - $turn}]
            set previous $domain
        }
    }
    return $ordered
}

set by_spread {}
foreach inst $flops {
    lappend by_spread [list [lindex [$inst getLocation] $spread] $inst]
}
set by_spread [lsort -integer -index 0 $by_spread]

set die    [$block getDieArea]
set extent [expr {$walk == 0 ? [$die dx] : [$die dy]}]
set total  [llength $by_spread]
set first 0
set orders {}
for {set rank 0} {$rank < $count} {incr rank} {
    set last [expr {($rank + 1) * $total / $count - 1}]
    set group {}
    foreach entry [lrange $by_spread $first $last] {
        lappend group [lindex $entry 1]
    }
    set first [expr {$last + 1}]

    set index [lindex $chains $rank]
    set entry_point [lindex [pin_centre "scan_in\[$index\]"] $walk]
    set exit_point  [lindex [pin_centre "scan_out\[$index\]"] $walk]

    # Ports on opposite edges: one pass across. Ports on one edge: out along
    # the first half of the group and back along the second.
    if {abs($exit_point - $entry_point) > $extent / 2} {
        set order [serpentine $group $walk $entry_point $strip]
    } else {
        set half [expr {[llength $group] / 2}]
        set out  [serpentine [lrange $group 0 [expr {$half - 1}]] $walk $entry_point $strip]
        set back [serpentine [lrange $group $half end] $walk $entry_point $strip]
        set order [concat $out [lreverse $back]]
    }
    lappend orders $index $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Output net of a flop, made if the flop's QN is open
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

foreach {index order} $orders {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set net [past_buffers $net]
    set changes 0
    set previous ""
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        if {$previous ne "" && [domain_of $inst] ne $previous} {
            incr changes
        }
        set previous [domain_of $inst]
    }

    # The last flop takes the output's tie's place, port buffers kept, and the
    # tie goes once nothing else reads it
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    lassign [source_of $scan_out] old tie entry
    if {$old ne "NULL"} {
        $entry disconnect
    }

    # An output tied low in the RTL got no port buffer in placement, and a
    # port must not see the flop itself, so it gets one here, inside the
    # core at its pin
    if {$entry eq $scan_out} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_out_port_$index"]
        [$buffer findITerm Y] connect $net
        set core [$block getCoreArea]
        lassign [pin_centre "scan_out\[$index\]"] x y
        set x [expr {min(max($x, [$core xMin] + $scale), [$core xMax] - 2 * $scale)}]
        set y [expr {min(max($y, [$core yMin] + $scale), [$core yMax] - 2 * $scale)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    $entry connect $net
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            if {$tie ne ""} {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }
    utl::info FLW 922 "chain $index: [llength $order] flops, $changes links between clock domains"
}

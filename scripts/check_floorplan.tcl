# ============================================================================
# check_floorplan.tcl : hold a level to its floorplan and scan targets
# ============================================================================

# LEVEL and DATABASE come from the environment, a placed or a routed
# database. Every failure prints a FAIL line, and the script exits 1 if there
# is any. Fill and decap cells (LEF class CORE SPACER) count nowhere.

set level    $::env(LEVEL)
set database $::env(DATABASE)
set root     $::env(PROJECT_ROOT)
read_db $database

set block    [ord::get_db_block]
set scale    [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc um {value} {
    return [expr {$value / double($::scale)}]
}

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

# utilisation: standard cells and taps over the free core area, in percent;
# the tile's target is 58%, held within three points at every stage
# edges: port patterns by die edge, first match wins
# layers: pin layer by edge; supply: the only layers with supply straps
if {$level eq "proj_tile"} {
    set utilisation {55 61}
    set aspect      {1.05 1.25}
    set chain_ports 6
    set edges {
        north {evt_* cfg_* tile_busy}
        south {req_* ret_* clk rst_n scan_en}
        west  {scan_in*}
        east  {scan_out*}
    }
    set pin_layers   {north M5 south M5 west M4 east M4}
    set supply       {M1 M2 M5}
} else {
    set utilisation {10 65}
    # The outline is about 3:2, long west to east
    set aspect      {1.4 1.6}
    set chain_ports {}
    set edges {
        west  {xbus_in*}
        east  {xbus_out*}
        south {s_axis_* m_axis_* clk rst_n scan_en scan_in* scan_out*}
    }
    set pin_layers   {west M6 east M6 south {M5 M7} north M7}
    set supply       {M1 M2 M5 M8 M9}
}
set chain_limit 1000

# ----------------------------------------------------------------------------
# Outline and utilisation
# ----------------------------------------------------------------------------

set width  [um [$die dx]]
set height [um [$die dy]]
set ratio  [expr {$width / $height}]
if {$ratio < [lindex $aspect 0] || $ratio > [lindex $aspect 1]} {
    fail [format "die %.1f x %.1f um, aspect %.2f outside %s" $width $height $ratio $aspect]
}

set macro_area 0.0
set cell_area  0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set percent [expr {100.0 * $cell_area / $free}]
if {$percent < [lindex $utilisation 0] || $percent > [lindex $utilisation 1]} {
    fail [format "utilisation %.1f%% outside %s" $percent $utilisation]
}
puts [format "outline     %.1f x %.1f um, utilisation %.1f%% of the free core" $width $height $percent]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No standard cell inside a hard blockage or within 2 um of a macro
set keepouts {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set halo [expr {round(1.9 * $scale)}]
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies in a keep-out"
            }
        }
    }
}
puts "keep-outs   [llength $keepouts] areas, $intruders cells inside"

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------

# The north row's tile chains leave by the north edge, the first half of the
# tile chain bits
set north_ports {}
if {$level ne "proj_tile"} {
    set tiles 0
    set tile_chains 0
    foreach inst $macros {
        set master [$inst getMaster]
        if {[$master getName] ne "proj_tile"} continue
        incr tiles
        set tile_chains 0
        foreach mterm [$master getMTerms] {
            if {[string match scan_in* [$mterm getName]]} {
                incr tile_chains
            }
        }
    }
    set north_bits [expr {($tiles + 1) / 2 * $tile_chains}]
    for {set bit 0} {$bit < $north_bits} {incr bit} {
        dict set north_ports "scan_in\[$bit\]" 1
        dict set north_ports "scan_out\[$bit\]" 1
    }
}

set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected [expr {[dict exists $north_ports $name] ? "north" : ""}]
    foreach {edge patterns} $edges {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] >= [$die yMax]} {
                set edge north
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } elseif {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } else {
                set edge inside
            }
            if {$edge ne $expected || $layer ni [dict get $pin_layers $expected]} {
                incr misplaced
                if {$misplaced <= 5} {
                    fail "port $name is on $edge $layer, not $expected [dict get $pin_layers $expected]"
                }
            }
        }
    }
}
puts "pins        [llength [$block getBTerms]] ports, $misplaced off their edge or layer"

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# Tiles: the first half of the indices in the north row in R0, the rest in
# MX. SRAMs in R0, so that their pins on the west edge face their column.
set tile_count 0
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "proj_tile"} {
        incr tile_count
    }
}
set per_row [expr {($tile_count + 1) / 2}]
foreach inst $macros {
    set name   [$inst getName]
    set orient [$inst getOrient]
    if {[regexp {gen_tile\\?\[(\d+)\\?\]} $name -> index]} {
        set expected [expr {$index < $per_row ? "R0" : "MX"}]
    } else {
        set expected R0
    }
    if {$orient ne $expected} {
        fail "macro $name is in $orient, not $expected"
    }
    if {![$inst isFixed]} {
        fail "macro $name is not fixed"
    }
}
puts "macros      [llength $macros] checked, $tile_count tiles"

# ----------------------------------------------------------------------------
# Channels between tiles
# ----------------------------------------------------------------------------

# Tiles stand in a north and a south row, with at most 10 um between
# neighbours in a row
set channel_limit 10.0
set rows {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "proj_tile"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set channels {}
dict for {row tiles} $rows {
    set tiles [lsort -integer -index 0 $tiles]
    foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
        set width [um [expr {[lindex $right 0] - [lindex $left 1]}]]
        lappend channels $width
        if {$width <= 0 || $width > $channel_limit} {
            fail [format "channel of %.3f um between %s and %s, limit %.1f um" $width [lindex $left 2] [lindex $right 2] $channel_limit]
        }
    }
}
if {$tile_count && [dict size $rows] != 2} {
    fail "tiles stand in [dict size $rows] rows, not 2"
}
if {[llength $channels]} {
    puts [format "channels    %d between tiles, %.3f to %.3f um" [llength $channels] \
        [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
} else {
    puts "channels    none, no two tiles side by side"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Loads of a net, followed through buffers
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[sinks [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set stitched 0
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        fail "scan_in\[$index\] drives nothing"
        continue
    }
    set length 0
    set end ""
    while {$end eq ""} {
        set next [sinks $net]
        set scan_inputs {}
        foreach sink $next {
            if {[string match *dbBTerm* $sink]} {
                if {[$sink getName] eq "scan_out\[$index\]"} {
                    set end done
                }
            } elseif {[[$sink getMTerm] getName] eq "SI" ||
                      ([[[$sink getInst] getMaster] isBlock] && [string match scan_in* [[$sink getMTerm] getName]])} {
                lappend scan_inputs $sink
            }
        }
        if {$end ne ""} break
        if {[llength $scan_inputs] != 1} {
            fail "chain $index breaks after $length flops ([llength $scan_inputs] scan inputs follow)"
            set end broken
            break
        }
        set inst [[lindex $scan_inputs 0] getInst]
        if {[[$inst getMaster] isBlock]} {
            # A tile's chain: continue from its scan_out bit of the same position
            set pin [[[lindex $scan_inputs 0] getMTerm] getName]
            regsub {scan_in} $pin {scan_out} pin
            set net [[$inst findITerm $pin] getNet]
            set length -1
            continue
        }
        incr length
        incr stitched
        if {[[$inst findITerm SE] getNet] eq "NULL"} {
            fail "[$inst getName] has an open scan enable"
        }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $index ends open at [$inst getName]"
            set end broken
        }
    }
    if {$length > $chain_limit} {
        fail "chain $index holds $length flops, over $chain_limit"
    }
    if {$length >= 0} {
        incr chains
    }
}
# The top's own chains are the scan ports left over from the tiles' chains
if {$chain_ports eq ""} {
    set chain_ports 0
    foreach bterm [$block getBTerms] {
        if {[string match {scan_in\[*} [$bterm getName]]} {
            incr chain_ports
        }
    }
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {[string match scan_in* [[$iterm getMTerm] getName]]} {
                incr chain_ports -1
            }
        }
    }
}
if {$chains != $chain_ports} {
    fail "$chains chains stitched in this level, not $chain_ports"
}
if {$stitched != $scan_flops} {
    fail "chains hold $stitched of $scan_flops scan flops"
}
puts "chains      $chains chains, $stitched of $scan_flops scan flops"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The flow's top routing layer is the locked limit's, and supply straps lie
# only on the planned layers
set limits [read [open $root/signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
set config [read [open $root/flow/$level/config.mk]]
if {![regexp {MAX_ROUTING_LAYER\s*=\s*(\w+)} $config -> max_layer] || $max_layer ne $top_layer} {
    fail "flow routes up to [expr {[info exists max_layer] ? $max_layer : "an unset layer"}], the limit is $top_layer"
}
set strap_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                dict set strap_layers [$layer getName] 1
            }
        }
    }
}
foreach layer [dict keys $strap_layers] {
    if {$layer ni $supply} {
        fail "supply straps on $layer, planned only on $supply"
    }
}
puts "layers      signals up to $top_layer, supply on [lsort [dict keys $strap_layers]]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set name [file tail $database]
if {[llength $failures]} {
    puts "FAIL floorplan $level: [llength $failures] failures on $name"
    exit 1
}
puts [format "PASS floorplan %s: utilisation %.1f%%, pins, macros, channels, chains and layers hold on %s" $level $percent $name]

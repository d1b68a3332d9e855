# ============================================================================
# scan_shift.tcl : scan chain trace and netlist for the shift simulation
# ============================================================================

# DATABASE and OUT come from the environment. TILE_CHAINS names the tile's
# chain table when the level holds tiles, and FAULT (swap or scan_enable)
# damages the chains first, to show that the check fails. Every fault found
# prints a FAIL line, and the script exits 1 if there is any.

set database $::env(DATABASE)
set out      $::env(OUT)
set fault    [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
read_db $database

set block    [ord::get_db_block]
set level    [$block getName]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# Instance name as Verilog prints it, without the database's escapes
proc display_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Tile chains
# ----------------------------------------------------------------------------

# One line a chain: index, flops, inverting stages
array set tile_chain {}
if {[info exists ::env(TILE_CHAINS)] && $::env(TILE_CHAINS) ne ""} {
    set table [open $::env(TILE_CHAINS)]
    foreach line [split [read $table] "\n"] {
        if {[llength $line] == 3} {
            lassign $line index flops inversions
            set tile_chain($index) [list $flops $inversions]
        }
    }
    close $table
    if {[array size tile_chain] == 0} {
        utl::error FLW 940 "no chain in $::env(TILE_CHAINS)"
    }
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# Walks one chain back from its scan_out port to a scan_in port, through
# scan flops (QN to SI), buffers, inverters and tile instances. Returns
# {start flops inversions tiles members}, with start the scan_in index or -1,
# tiles the tile instances passed, and members the flops from scan_out back.
proc trace_chain {index} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops 0
    set inversions 0
    set tiles {}
    set members {}
    set steps 0

    while {$net ne "NULL"} {
        if {[incr steps] > 100000} {
            fail "chain $index: no scan_in port after 100000 stages, the chain loops"
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> start]} {
                    return [list $start $flops $inversions $tiles $members]
                }
            }
            fail "chain $index: net [$net getName] has no driver and no scan_in port"
            break
        }

        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$driver getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "QN"} {
            incr flops
            incr inversions
            lappend members $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)\d*x} $master] && $pin eq "Y"} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INVx} $master] && $pin eq "Y"} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> chain]
                  && [info exists ::tile_chain($chain)]} {
            lassign $::tile_chain($chain) tile_flops tile_inversions
            incr flops $tile_flops
            incr inversions $tile_inversions
            lappend tiles [list [display_name $inst] $chain]
            set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
        } else {
            fail "chain $index: scan path reaches pin $pin of [display_name $inst] ($master)"
            break
        }
    }
    if {$net eq "NULL"} {
        fail "chain $index: an open scan input after $flops flops"
    }
    return [list -1 $flops $inversions $tiles $members]
}

set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
    utl::error FLW 941 "$level has no scan_out port"
}

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

# swap: the middle flops of the first two chains with flops of the level's
# own exchange their SI nets, so each chain's output carries the other
# chain's input. scan_enable: the middle flop of the first chain gets SE from
# a new tie-low cell, so it captures D while the chain shifts.
if {$fault ne ""} {
    set victims {}
    foreach index $chains {
        set members [lindex [trace_chain $index] 4]
        if {[llength $members] >= 3} {
            lappend victims $index [lindex $members [expr {[llength $members] / 2}]]
        }
    }
    if {[llength $victims] < 4 || [llength $failures]} {
        utl::error FLW 942 "no two chains to damage"
    }
    lassign $victims victim flop other_victim other_flop
    if {$fault eq "swap"} {
        set net       [[$flop findITerm SI] getNet]
        set other_net [[$other_flop findITerm SI] getNet]
        [$flop findITerm SI] disconnect
        [$other_flop findITerm SI] disconnect
        [$flop findITerm SI] connect $other_net
        [$other_flop findITerm SI] connect $net
        puts "fault: SI of [display_name $flop] (chain $victim) and [display_name $other_flop] (chain $other_victim) swapped"
    } elseif {$fault eq "scan_enable"} {
        set master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
        set tie [odb::dbInst_create $block $master fault_tie]
        set net [odb::dbNet_create $block fault_scan_enable]
        [$tie findITerm L] connect $net
        [$flop findITerm SE] disconnect
        [$flop findITerm SE] connect $net
        puts "fault: SE of [display_name $flop] (chain $victim) tied low"
    } else {
        utl::error FLW 943 "unknown fault $fault"
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set on_chain 0
set lengths   {}
set inverting {}
set labels    {}
array set seen {}
array set tile_seen {}
set table [open $out/chains.txt w]
foreach index $chains {
    lassign [trace_chain $index] start flops inversions tiles members
    if {$start >= 0 && $start != $index} {
        fail "chain $index: scan_out\[$index\] is reached from scan_in\[$start\]"
    }
    if {$flops == 0} {
        fail "chain $index: no scan flop between scan_in\[$index\] and scan_out\[$index\]"
    }
    foreach inst $members {
        if {[info exists seen($inst)]} {
            fail "chain $index: [display_name $inst] is also on chain $seen($inst)"
        }
        set seen($inst) $index
    }
    foreach tile $tiles {
        if {[info exists tile_seen($tile)]} {
            fail "chain $index: chain [lindex $tile 1] of [lindex $tile 0] is also on chain $tile_seen($tile)"
        }
        set tile_seen($tile) $index
    }
    incr on_chain [llength $members]

    set name "$level chain $index"
    if {[llength $tiles] == 1 && [llength $members] == 0} {
        set name "[lindex $tiles 0 0] chain [lindex $tiles 0 1]"
    } elseif {[llength $tiles] > 0} {
        set name "chain $index with [llength $tiles] tile chains"
    }
    puts $table "$index $flops $inversions"
    dict set lengths   $index $flops
    dict set inverting $index $inversions
    dict set labels    $index $name
    puts [format "trace %-28s %5d flops  %5d inverting stages  own flops %5d" $name $flops $inversions [llength $members]]
}
close $table

# Every scan flop of the level, and every chain of every tile, on one chain
set scan_flops 0
set tile_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    } elseif {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm "scan_in\[0\]"] ne "NULL"} {
        incr tile_count
    }
}
if {$on_chain != $scan_flops} {
    fail "[expr {$scan_flops - $on_chain}] of $scan_flops scan flops are on no chain"
}
set tile_chains [expr {$tile_count * [array size tile_chain]}]
if {[array size tile_seen] != $tile_chains} {
    fail "[expr {$tile_chains - [array size tile_seen]}] of $tile_chains tile chains are on no chain"
}
set summary "trace $level: [llength $chains] chains, $on_chain of $scan_flops scan flops"
if {$tile_chains > 0} {
    append summary ", [array size tile_seen] of $tile_chains tile chains"
}
puts $summary

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Every scan flop's SE, every clock gate's SE and every tile's scan_en must
# reach the scan_en port through buffers alone
proc on_scan_enable {iterm} {
    set net [$iterm getNet]
    for {set steps 0} {$net ne "NULL" && $steps < 100} {incr steps} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return 1
            }
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [regexp {^(BUF|HB)\d*x} [[[$driver getInst] getMaster] getName]]} {
                set next [[[$driver getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return 0
}

set enables 0
set enable_faults 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
        set pin [$inst findITerm SE]
    } elseif {[$master isBlock] && [$master findMTerm scan_en] ne "NULL"} {
        set pin [$inst findITerm scan_en]
    } else {
        continue
    }
    incr enables
    if {![on_scan_enable $pin]} {
        incr enable_faults
        if {$enable_faults <= 10} {
            fail "[display_name $inst] ([$master getName]): [[$pin getMTerm] getName] is not driven from scan_en"
        }
    }
}
puts "trace $level: [expr {$enables - $enable_faults}] of $enables scan enable pins (flops, clock gates, tiles) on scan_en"

# ----------------------------------------------------------------------------
# Netlist and testbench ports
# ----------------------------------------------------------------------------

# Masters without signal pins (taps) have no simulation model
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0 && [lsearch -exact $physical [$master getName]] < 0} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $out/$level.v

# Testbench side: chain table, ports and the DUT, for tb/scan/scan_shift_tb.sv
array set width {}
array set direction {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    set direction($name) [$bterm getIoType]
    if {![info exists width($name)] || $bit + 1 > $width($name)} {
        set width($name) [expr {$bit + 1}]
    }
}

set header [open $out/scan_dut.vh w]
puts $header "// scan_dut.vh : DUT and chain table of $level, generated by scripts/scan_shift.tcl"
puts $header "localparam integer CHAINS  = [llength $chains];"
puts $header "localparam integer LONGEST = [tcl::mathfunc::max 0 {*}[dict values $lengths]];"
foreach {function type column} {chain_flops integer 1 chain_inversions integer 2 chain_name string 0} {
    puts $header "function automatic $type ${function}(input integer chain);"
    puts $header "    case (chain)"
    foreach index $chains {
        switch $column {
            0 { set value "\"[dict get $labels $index]\"" }
            1 { set value [dict get $lengths $index] }
            2 { set value [dict get $inverting $index] }
        }
        puts $header "        $index: $function = $value;"
    }
    puts $header "        default: $function = [expr {$type eq "string" ? {"none"} : 0}];"
    puts $header "    endcase"
    puts $header "endfunction"
}

# clk and scan_en are the testbench's own, every other input is random
foreach name [lsort [array names width]] {
    if {$name in {clk scan_en}} continue
    set kind [expr {$direction($name) eq "INPUT" ? "reg " : "wire"}]
    puts $header [format "%s \[%d:0\] %s;" $kind [expr {$width($name) - 1}] $name]
}
puts $header "$level dut ("
set connections {}
foreach name [lsort [array names width]] {
    lappend connections [format "    .%-12s (%s)" $name $name]
}
puts $header "[join $connections ",\n"]\n);"
puts $header "task automatic randomize_inputs;"
foreach name [lsort [array names width]] {
    if {$direction($name) ne "INPUT" || $name in {clk scan_en scan_in}} continue
    for {set low 0} {$low < $width($name)} {incr low 32} {
        set high [expr {min($low + 31, $width($name) - 1)}]
        puts $header "    $name\[$high:$low\] = \$urandom;"
    }
}
puts $header "endtask"
close $header

if {[llength $failures]} {
    puts "trace $level: [llength $failures] faults"
    exit 1
}

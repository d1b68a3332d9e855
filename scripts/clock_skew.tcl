# ============================================================================
# clock_skew.tcl : clock insertion and balance of one level and corner
# ============================================================================

# LEVEL, DATABASE, CORNER and INSERTION come from the environment, and SPEF
# for a routed level. The tile writes its insertion to INSERTION, and the top
# reads the tile's from there. Arrivals are those of the rising edge of clk
# from the clock port, without derates.

set level     $::env(LEVEL)
set database  $::env(DATABASE)
set corner    $::env(CORNER)
set insertion $::env(INSERTION)
set period    937.5
source $::env(PROJECT_ROOT)/flow/$level/setup.tcl

set key "clock_skew $level $corner"
set block [ord::get_db_block]

set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
    puts "FAIL $key: SPEF $spef is missing"
    exit 1
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics [file tail $spef]
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Before the tree is built the clock port's net reaches the sinks itself
set direct 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "CLK" || [[$iterm getInst] isBlock])} {
        incr direct
    }
}
if {$direct} {
    puts "FAIL $key: no clock tree in [file tail $database], the clk port reaches $direct clock pins directly"
    exit 1
}

# Arrival of the rising clock edge at a pin in ps, midway between the early
# and the late arrival
proc arrival {pin} {
    if {![llength [get_property $pin clocks]]} {
        error "[get_full_name $pin] has no clock arrival"
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        error "[get_full_name $pin] has no clock arrival"
    }
    return [expr {($early + $late) / 2.0}]
}

proc statistics {times} {
    set sum [tcl::mathop::+ {*}$times]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$sum / [llength $times]}]]
}

# Flip-flops only: the tiles' timing views have setup checks too, but their
# insertion is taken from the tile's own run
set times {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    if {[catch {arrival $pin} time]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lappend times $time
    set register($pin) 1
}
if {[llength $unclocked]} {
    puts "FAIL $key: [llength $unclocked] registers have no clock arrival, [join [lrange $unclocked 0 4] {, }]"
    exit 1
}
if {![llength $times]} {
    puts "FAIL $key: no register clock pin found"
    exit 1
}
lassign [statistics $times] earliest latest mean

puts "level       $level at $corner, [file tail $database], $parasitics, propagated clock, no derates"
puts [format "registers   %d, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]

# ----------------------------------------------------------------------------
# Tile: insertion for the top
# ----------------------------------------------------------------------------

if {$level eq "proj_tile"} {
    file mkdir [file dirname $insertion]
    set stream [open $insertion w]
    puts $stream [format "%s %.2f %.2f %.2f %d %s" $corner $mean $earliest $latest [llength $times] $database]
    close $stream
    puts [format "PASS %s: insertion %.1f to %.1f ps, mean %.1f ps over %d registers, written to %s" \
        $key $earliest $latest $mean [llength $times] [file tail $insertion]]
    exit 0
}

# ----------------------------------------------------------------------------
# Top: tiles against the top's registers
# ----------------------------------------------------------------------------

set failures {}

# A tile's registers sit at its clock pin's arrival plus its own insertion,
# which must lie within 5% of the period of the top registers' mean
if {![file readable $insertion]} {
    puts "FAIL $key: the tile's insertion $insertion is missing"
    exit 1
}
set stream [open $insertion]
lassign [read $stream] tile_corner tile_mean tile_earliest tile_latest tile_count tile_database
close $stream
if {$tile_corner ne $corner || ![string is double -strict $tile_mean]} {
    puts "FAIL $key: $insertion does not hold the tile's insertion at $corner"
    exit 1
}
set balance_limit [expr {0.05 * $period}]
puts [format "tile        insertion %.1f ps mean, from %s" $tile_mean $tile_database]

puts ""
puts [format "%-20s %9s %9s %9s" tile "pin ps" "regs ps" "off ps"]
set tiles 0
set unbalanced 0
foreach inst [lsort -dictionary -index 1 [lmap inst [$block getInsts] {list $inst [string map {\\ ""} [$inst getName]]}]] {
    lassign $inst inst name
    if {[[$inst getMaster] getName] ne "proj_tile"} continue
    incr tiles
    set pin_time [arrival [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "lib_pin_name == clk"]]
    set offset [expr {$pin_time + $tile_mean - $mean}]
    puts [format "%-20s %9.1f %9.1f %9.1f" $name $pin_time [expr {$pin_time + $tile_mean}] $offset]
    if {abs($offset) > $balance_limit} {
        incr unbalanced
        lappend failures [format "%s registers %.1f ps off the top's" $name $offset]
    }
}
if {!$tiles} {
    lappend failures "no proj_tile instance"
}

# ----------------------------------------------------------------------------
# Top: SRAMs against their bank registers
# ----------------------------------------------------------------------------

# Each SRAM's clock must arrive 30 to 60 ps before the mean of the registers
# that launch its inputs
set window {30.0 60.0}
puts ""
puts [format "%-4s %-16s %9s %9s %9s %9s %9s %5s" bank macro "sram ps" "regs ps" "off ps" "min ps" "max ps" regs]
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram_* $master]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {gen_ratio\[(\d+)\]\.u_ratio_pair\.u_(even|odd)} $name -> pair side]} {
        set bank [expr {2 * $pair + ($side eq "odd")}]
    } elseif {![regexp {gen_bank\[(\d+)\]} $name -> bank]} {
        lappend failures "$name belongs to no bank"
        continue
    }
    lappend macros [list $inst $name $master $bank]
}
set srams 0
set mistimed 0
foreach entry [lsort -index 2 -decreasing [lsort -index 3 -integer $macros]] {
    lassign $entry inst name master bank
    incr srams
    set sta_inst [sta::find_instance [$inst getName]]
    set clock_pin [get_pins -of_objects $sta_inst -filter "lib_pin_name == clk"]
    set inputs {}
    foreach pin [get_pins -of_objects $sta_inst -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
    set launch {}
    foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
        foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] {
            if {[info exists register($pin)]} {
                lappend launch [arrival $pin]
            }
        }
    }
    if {![llength $launch]} {
        lappend failures "$name has no launching register"
        continue
    }
    set sram_time [arrival $clock_pin]
    lassign [statistics $launch] first last average
    set offset [expr {$average - $sram_time}]
    puts [format "%-4d %-16s %9.1f %9.1f %9.1f %9.1f %9.1f %5d" $bank $master $sram_time $average $offset \
        [expr {$first - $sram_time}] [expr {$last - $sram_time}] [llength $launch]]
    if {$offset < [lindex $window 0] || $offset > [lindex $window 1]} {
        incr mistimed
        lappend failures [format "%s clocked %.1f ps ahead of its registers" $name $offset]
    }
}
if {!$srams} {
    lappend failures "no SRAM found"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
if {[llength $failures]} {
    foreach failure $failures {
        puts "  $failure"
    }
    puts [format "FAIL %s: %d of %d tiles more than %.1f ps off the top registers' mean, %d of %d SRAMs outside %.0f to %.0f ps ahead%s" \
        $key $unbalanced $tiles $balance_limit $mistimed $srams {*}$window [expr {[llength $failures] > $unbalanced + $mistimed ? ", and [expr {[llength $failures] - $unbalanced - $mistimed}] more" : ""}]]
    exit 1
}
puts [format "PASS %s: %d tiles within %.1f ps of the top registers' mean %.1f ps, %d SRAMs %.0f to %.0f ps ahead of their registers" \
    $key $tiles $balance_limit $mean $srams {*}$window]

# ============================================================================
# report_timing.tcl : timing of one corner, worst paths by register group
# ============================================================================

# LEVEL, DATABASE and REPORTS come from the environment. REPORT names the
# file (placed_timing.rpt by default), CORNER the corner (slow by default)
# and PARASITICS their source: placement (the default), global_routing, or
# a SPEF file. CLOCK_TREE = 1 reads the constraints on the built tree with
# propagated clocks; before the tree the clock is ideal.

set level    $::env(LEVEL)
set database $::env(DATABASE)
set reports  $::env(REPORTS)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set source   [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
source $::env(PROJECT_ROOT)/flow/$level/setup.tcl

# Parasitics come ahead of the constraints, which measure the tree's mean
# arrival for the port budgets
if {$source in {placement global_routing}} {
    estimate_parasitics -$source
} else {
    read_spef $source
}
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
if {$source in {placement global_routing}} {
    estimate_parasitics -$source
}

set name [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "placed_timing.rpt"}]
file mkdir $reports
set report [open $reports/$name w]

# Register group of a pin: the register's name without bit index or cell
# suffix, generate indices shown as [*], or the port's bus name
proc register_group {pin} {
    set name [get_full_name $pin]
    if {![$pin is_top_level_port]} {
        regsub {/[^/]+$} $name {} name
    }
    regsub {\$.*$} $name {} name
    regsub {\\?\[[0-9]+\\?\]$} $name {} name
    regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
    return $name
}

# Logic cells between the start and the end register, buffers left out
proc logic_depth {path_end} {
    set start [[[$path_end path] start_path] pin]
    set depth 0
    foreach pin [[$path_end path] pins] {
        if {$pin eq $start} break
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        if {![string match BUF* [get_property [$pin instance] ref_name]]} {
            incr depth
        }
    }
    return $depth
}

# Manhattan distance in um between the cells of two pins, or 0 at a port
proc span {from to} {
    if {[$from is_top_level_port] || [$to is_top_level_port]} {
        return 0.0
    }
    set a [sta::sta_to_db_inst [$from instance]]
    set b [sta::sta_to_db_inst [$to instance]]
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Weight pipeline stage, or else the unit, of a register group
proc stage_of {group} {
    if {[regexp {tof_s[0-9]+} $group stage]} {
        return $stage
    }
    if {[regexp {^(.*)\.[^.]+$} $group -> unit]} {
        return $unit
    }
    return "top"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set violating [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set hold_violating [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
set clock [expr {[info exists ::clock_tree_built] ? "propagated clock" : "ideal clock"}]

puts $report "level      $level"
puts $report "database   [file tail $database]"
puts $report "corner     $corner, $clock, parasitics from [file tail $source]"
puts $report [format "wns        %.1f ps" $wns]
puts $report [format "tns        %.1f ps" $tns]
puts $report "violating  $violating endpoints"
puts $report [format "hold wns   %.1f ps" $hold_wns]
puts $report [format "hold tns   %.1f ps" $hold_tns]
puts $report "hold viol  $hold_violating endpoints"
puts $report ""

# ----------------------------------------------------------------------------
# Worst paths by group
# ----------------------------------------------------------------------------

set seen {}
set rows {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set from [register_group [[[$path_end path] start_path] pin]]
    set to   [register_group [$path_end pin]]
    if {[dict exists $seen "$from $to"]} continue
    dict set seen "$from $to" 1
    set start [[[$path_end path] start_path] pin]
    lappend rows [list [sta::time_sta_ui [$path_end slack]] [logic_depth $path_end] $from $to [stage_of $to] [span $start [$path_end pin]]]
    if {[llength $rows] == 10} break
}

puts $report [format "%-4s %9s %6s %8s  %-24s  %-50s  %s" rank "slack ps" depth "span um" stage start end]
set rank 0
foreach row $rows {
    lassign $row slack depth from to stage distance
    puts $report [format "%-4d %9.1f %6d %8.1f  %-24s  %-50s  %s" [incr rank] $slack $depth $distance $stage $from $to]
}
puts $report ""

# ----------------------------------------------------------------------------
# Weight pipeline stages
# ----------------------------------------------------------------------------

# Worst slack at the registers of each tof_sN stage, which the stages'
# balance is judged by
set stages {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    if {![regexp {tof_s([0-9]+)} [get_full_name [$path_end pin]] -> stage]} continue
    if {![dict exists $stages $stage]} {
        dict set stages $stage [sta::time_sta_ui [$path_end slack]]
    }
}
if {[dict size $stages]} {
    puts $report [format "%-8s %9s" stage "slack ps"]
    foreach stage [lsort -integer [dict keys $stages]] {
        puts $report [format "tof_s%-3d %9.1f" $stage [dict get $stages $stage]]
    }
    set slacks [dict values $stages]
    puts $report [format "spread   %9.1f" [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]]
    puts $report ""
}
close $report

# Worst paths in full
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $reports/$name
report_checks -path_delay min -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $reports/$name

puts [exec cat $reports/$name]

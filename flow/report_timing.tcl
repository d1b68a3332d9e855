# ============================================================================
# report_timing.tcl : placed timing at SS, worst paths by register group
# ============================================================================

# LEVEL, DATABASE and REPORTS come from the environment. The clock is ideal
# before the tree, so the figures are placement estimates.

set level    $::env(LEVEL)
set database $::env(DATABASE)
set reports  $::env(REPORTS)
set corner   slow
source $::env(PROJECT_ROOT)/flow/$level/setup.tcl

read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
estimate_parasitics -placement

file mkdir $reports
set report [open $reports/placed_timing.rpt w]

# Register group of a pin: the register's name without bit index or cell
# suffix, or the port's bus name
proc register_group {pin} {
    set name [get_full_name $pin]
    regsub {/[^/]+$} $name {} name
    regsub {\\?\[.*$} $name {} name
    regsub {\$.*$} $name {} name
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

# Weight pipeline stage or unit of a register group
proc stage_of {group} {
    if {[regexp {tof_s[0-9]+} $group stage]} {
        return $stage
    }
    if {[regexp {^(u_[^./]+)} $group -> unit]} {
        return $unit
    }
    return "port"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set violating [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]

puts $report "level      $level"
puts $report "database   [file tail $database]"
puts $report "corner     SS (slow), ideal clock, placement parasitics"
puts $report [format "wns        %.1f ps" $wns]
puts $report [format "tns        %.1f ps" $tns]
puts $report "violating  $violating endpoints"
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
    lappend rows [list [sta::time_sta_ui [$path_end slack]] [logic_depth $path_end] $from $to [stage_of $to]]
    if {[llength $rows] == 10} break
}

puts $report [format "%-4s %9s %6s  %-10s  %-44s  %s" rank "slack ps" depth stage start end]
set rank 0
foreach row $rows {
    lassign $row slack depth from to stage
    puts $report [format "%-4d %9.1f %6d  %-10s  %-44s  %s" [incr rank] $slack $depth $stage $from $to]
}
puts $report ""
close $report

# Worst path in full
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $reports/placed_timing.rpt
report_design_area >> $reports/placed_timing.rpt

puts [exec cat $reports/placed_timing.rpt]

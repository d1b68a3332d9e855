# ============================================================================
# stage_slack.tcl : worst setup slack of each weight pipeline stage
# ============================================================================

# DATABASE and TABLE come from the environment, and SPEF for a routed tile.
# Without a SPEF the parasitics are placement estimates on an ideal clock.
# The table is written as reStructuredText for the run records.

set level    proj_tile
set database $::env(DATABASE)
set table    $::env(TABLE)
set stages   10
set limit    110.0
set corner   slow
source $::env(PROJECT_ROOT)/flow/$level/setup.tcl

# Parasitics come ahead of the constraints, which measure the tree's mean
# arrival for the port budgets, and again after them for the output loads
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
    if {![file readable $spef]} {
        puts "FAIL stage_slack: SPEF $spef is missing"
        exit 1
    }
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    set parasitics "[file tail $spef], propagated clock"
} else {
    read_sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
    estimate_parasitics -placement
    set parasitics "placement estimates, ideal clock"
}

# ----------------------------------------------------------------------------
# Endpoints by stage
# ----------------------------------------------------------------------------

# Data inputs of the tof_sN registers only, since the scan inputs of the
# same flops are shift paths
set worst {}
set count {}
set start {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "D"} continue
    if {![regexp {tof_s([0-9]+)_} [get_full_name [$pin instance]] -> stage]} continue
    dict incr count $stage
    if {![dict exists $worst $stage]} {
        dict set worst $stage [sta::time_sta_ui [$path_end slack]]
        set from [[[$path_end path] start_path] pin]
        set from [get_full_name [expr {[$from is_top_level_port] ? $from : [$from instance]}]]
        regsub {(\\?\[[0-9]+\\?\])?\$.*$} $from {} from
        dict set start $stage $from
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set failures {}
for {set stage 1} {$stage <= $stages} {incr stage} {
    if {![dict exists $worst $stage]} {
        lappend failures "tof_s$stage has no timed data input"
    }
}
if {![dict size $worst]} {
    puts "FAIL stage_slack: no tof_sN register found in [file tail $database]"
    exit 1
}
set slacks [dict values $worst]
set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
if {$spread > $limit} {
    lappend failures [format "spread %.1f ps over %.0f ps" $spread $limit]
}

set rule "======== ========= ========== ============================================"
set lines [list \
    ".. ===========================================================================" \
    ".. [file tail $table] : weight pipeline slack by stage, from scripts/stage_slack.tcl" \
    ".. ===========================================================================" \
    "" \
    "=======================================" \
    "Run: Weight Pipeline Slack by Stage" \
    "=======================================" \
    "" \
    "The worst setup slack at the data inputs of each weight pipeline stage" \
    "of ``$level`` is given in the following table, from" \
    "``[file tail $database]`` at SS with the sign-off SDC ($parasitics)." \
    "" \
    $rule \
    [format "%-8s %9s %10s %s" Stage Endpoints "Slack (ps)" "Worst path starts at"] \
    $rule]
foreach stage [lsort -integer [dict keys $worst]] {
    lappend lines [format "%-8s %9d %10.1f %s" tof_s$stage [dict get $count $stage] [dict get $worst $stage] "``[dict get $start $stage]``"]
}
lappend lines $rule "" [format "The spread between the stages is %.1f ps, against at most %.0f ps." $spread $limit]

file mkdir [file dirname $table]
set stream [open $table w]
puts $stream [join $lines \n]
close $stream
puts [join [lrange $lines 12 end] \n]

set summary [format "spread %.1f ps over %d stages (tof_s%s worst at %.1f ps) on %s" $spread [dict size $worst] \
    [lindex [lsort -real -stride 2 -index 1 $worst] 0] [tcl::mathfunc::min {*}$slacks] [file tail $database]]
if {[llength $failures]} {
    puts "FAIL stage_slack: [join $failures {; }]"
    exit 1
}
puts "PASS stage_slack: $summary"

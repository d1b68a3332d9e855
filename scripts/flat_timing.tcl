# ============================================================================
# flat_timing.tcl : flat timing of the top and its tiles
# ============================================================================

# Run in sta, one corner a session. CORNER, TOP_NETLIST, TILE_NETLIST,
# TOP_SPEF, TILE_SPEF and REPORTS come from the environment, and
# LEVEL_RUNS may name the sign-off folders of tile and top for comparison.
# Without SPEF_ESTIMATED the clock is propagated, as at sign-off.

set corner   $::env(CORNER)
set reports  $::env(REPORTS)
set root     $::env(PROJECT_ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7
set process  [dict get {slow SS fast FF} $corner]
set estimated [expr {[info exists ::env(SPEF_ESTIMATED)] && $::env(SPEF_ESTIMATED)}]
file mkdir $reports

foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
    if {![file readable $::env($name)]} {
        puts "FAIL flat_timing $corner: $name $::env($name) is missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The kit's timing groups on output pins (STA-1212) are harmless
suppress_msg 1212
foreach flavour {L R SL} {
    foreach pattern [list \
        asap7sc7p5t_AO_${flavour}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${flavour}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${flavour}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/$pattern
    }
}

# The SRAMs have a typical view only. The tile's own view is not read, so
# that every tile instance links to its netlist.
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design proj_cluster

set tiles [get_cells -filter "ref_name == proj_tile" *]
if {![llength $tiles]} {
    puts "FAIL flat_timing $corner: no proj_tile instance in the top netlist"
    exit 1
}
set tile_names [lsort -dictionary [lmap tile $tiles {get_full_name $tile}]]
set leaf_count [llength [get_cells -hierarchical *]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(TOP_SPEF)
foreach name $tile_names {
    read_spef -path $name $::env(TILE_SPEF)
}

# Whether the net of a driver pin or input port has a load
proc loaded {driver} {
    if {[llength [get_ports -quiet $driver]]} {
        set net [get_nets -quiet $driver]
    } else {
        set pin [sta::find_pin $driver]
        if {$pin eq "NULL"} {
            return 1
        }
        set net [$pin net]
    }
    if {$net eq "NULL" || $net eq ""} {
        return 0
    }
    return [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
}

# A driver without parasitics counts unless it drives no load, as an unread
# input port or a clock tree's dummy load does
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [string trim [sta::redirect_string_end]] \n]
if {![regexp {^Found \d+ unannotated drivers} [lindex $annotation 0]]} {
    puts "FAIL flat_timing $corner: the parasitic annotation report was not understood"
    puts [join [lrange $annotation 0 5] \n]
    exit 1
}
set unannotated 0
foreach line [lrange $annotation 1 end] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ partially unannotated drivers} $name]} continue
    if {$unannotated >= 100 || [loaded $name]} {
        incr unannotated
        if {$unannotated <= 5} {
            puts "no parasitics on the net of $name"
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's functional SDC measures its port budgets from the mean arrival
# at every register, which here includes the tiles' registers.
if {!$estimated} {
    set ::clock_tree_built 1
}
read_sdc $root/constraints/proj_cluster.func.sdc
if {!$estimated} {
    set_propagated_clock [all_clocks]
}

# The outputs' loads come with the constraints, after the SPEF
read_spef $::env(TOP_SPEF)

# ----------------------------------------------------------------------------
# Slack by class
# ----------------------------------------------------------------------------

# Owner of a pin: the tile instance it lies in, or top
proc owner {pin} {
    set name [get_full_name $pin]
    foreach tile $::tile_names {
        if {[string first "$tile/" $name] == 0} {
            return $tile
        }
    }
    return top
}

# Worst path of every endpoint, sorted into paths inside one tile, inside
# the top, and across a tile's boundary
proc classify {side} {
    set figures {}
    foreach class {tile top crossing all} {
        dict set figures $class [list {} 0.0 0 0]
    }
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        set from [owner [[[$path_end path] start_path] pin]]
        set to   [owner [$path_end pin]]
        if {$from ne $to} {
            set class crossing
        } elseif {$from eq "top"} {
            set class top
        } else {
            set class tile
        }
        foreach key [list $class all] {
            lassign [dict get $figures $key] worst total failing count
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
            dict set figures $key [list $worst $total $failing [incr count]]
        }
    }
    return $figures
}

set setup [classify max]
set hold  [classify min]

set report [open $reports/flat_$corner.rpt w]
set lines {}
lappend lines "corner      $corner ($process cells, typical SRAMs)"
lappend lines "design      proj_cluster with [llength $tile_names] tiles as netlists, $leaf_count instances"
lappend lines "parasitics  [file tail $::env(TOP_SPEF)] and [file tail $::env(TILE_SPEF)] a tile, $unannotated drivers unannotated[expr {$estimated ? ", placement estimates, ideal clock" : ", propagated clock"}]"
lappend lines ""
lappend lines [format "%-9s %8s %12s %7s %8s %12s %7s %8s" class "setup ps" "TNS ps" failing "hold ps" "TNS ps" failing endpoints]
foreach class {tile top crossing all} {
    lassign [dict get $setup $class] setup_worst setup_total setup_failing count
    lassign [dict get $hold $class]  hold_worst hold_total hold_failing
    if {!$count} {
        lappend lines [format "%-9s %8s %12s %7s %8s %12s %7s %8d" $class - - - - - - 0]
        continue
    }
    lappend lines [format "%-9s %8.1f %12.1f %7d %8.1f %12.1f %7d %8d" $class \
        $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing $count]
}
lappend lines ""

# ----------------------------------------------------------------------------
# Worst paths across the boundary
# ----------------------------------------------------------------------------

set boundary {}
set worst_crossing {}
foreach name $tile_names {
    lappend boundary {*}[get_pins $name/*]
}

# Scan paths are left out of the list, since the chains' shift timing
# belongs to the shift mode
foreach side {max min} {
    lappend lines [format "%-4s %9s  %-60s  %s" [dict get {max setup min hold} $side] "slack ps" start end]
    set rank 0
    foreach path_end [find_timing_paths -path_delay $side -through $boundary -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
        set start [[[$path_end path] start_path] pin]
        set end   [$path_end pin]
        if {[string match scan_* [get_full_name $start]] || [string match scan_* [get_full_name $end]]} continue
        if {![$end is_top_level_port] && [get_property $end lib_pin_name] eq "SI"} continue
        lappend lines [format "%-4d %9.1f  %-60s  %s" [incr rank] [sta::time_sta_ui [$path_end slack]] [get_full_name $start] [get_full_name $end]]
        if {$rank == 1} {
            dict set worst_crossing $side [list $start $end]
        }
        if {$rank == 10} break
    }
    if {!$rank} {
        lappend lines "no functional path crosses a tile boundary"
    }
    lappend lines ""
}

# ----------------------------------------------------------------------------
# Levels alone
# ----------------------------------------------------------------------------

# Each level's sign-off figures at this corner, where a run folder is given
if {[info exists ::env(LEVEL_RUNS)] && $::env(LEVEL_RUNS) ne ""} {
    package require json
    lappend lines [format "%-13s %9s %9s  %s" level "setup ps" "hold ps" "flat class"]
    foreach folder $::env(LEVEL_RUNS) {
        if {![file readable $folder/report.json]} {
            lappend lines "no report.json in $folder"
            continue
        }
        set stream [open $folder/report.json]
        set run [json::json2dict [read $stream]]
        close $stream
        set figures [dict get $run figures]
        set level [dict get $run name]
        set pair {}
        foreach kind {setup hold} {
            set key ${kind}_slack_func_${process}_ns
            lappend pair [expr {[dict exists $figures $key] ? [format %.1f [expr {1000.0 * [dict get $figures $key]}]] : "n/a"}]
        }
        lappend lines [format "%-13s %9s %9s  %s" $level {*}$pair [expr {$level eq "proj_tile" ? "tile" : "top and crossing"}]]
    }
    lappend lines ""
}

foreach line $lines {
    puts $line
    puts $report $line
}

# Worst functional crossing paths in full
dict for {side pins} $worst_crossing {
    lassign $pins start end
    report_checks -path_delay $side -through $start -to $end -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $reports/flat_$corner.rpt
}
close $report

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

lassign [dict get $setup all] setup_worst
lassign [dict get $hold all]  hold_worst
set summary [format "setup %.1f ps, hold %.1f ps over %d endpoints, %d unannotated drivers" \
    $setup_worst $hold_worst [lindex [dict get $setup all] 3] $unannotated]
if {$setup_worst eq "" || $hold_worst eq ""} {
    puts "FAIL flat_timing $corner: no timed endpoint"
    exit 1
}
if {$setup_worst < 0 || $hold_worst < 0 || $unannotated > 0} {
    puts "FAIL flat_timing $corner: $summary"
    exit 1
}
puts "PASS flat_timing $corner: $summary"

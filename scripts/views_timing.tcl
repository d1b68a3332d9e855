# ============================================================================
# views_timing.tcl : routed timing read back from the hand-off views
# ============================================================================

# Run in sta at the slow corner. LEVEL, MODE, NETLIST, SPEF, SDC and FIGURES
# come from the environment, TILE_LIBERTY for the cluster, and REPORT may
# name the flow's routed timing report of the same database.

set level    $::env(LEVEL)
set key      "views $level timing $::env(MODE)"
set platform $::env(FLOW_HOME)/platforms/asap7
set inputs   [list NETLIST SPEF SDC FIGURES]
if {$level eq "proj_cluster"} {
    lappend inputs TILE_LIBERTY
}
if {[info exists ::env(REPORT)]} {
    lappend inputs REPORT
}
foreach name $inputs {
    if {![file readable $::env($name)]} {
        puts "FAIL $key: $name $::env($name) is missing"
        exit 1
    }
}

# Tolerances in ps: the flow's report prints one decimal
set slack_tolerance 0.5
set total_tolerance 0.001

# ----------------------------------------------------------------------------
# Libraries, netlist, parasitics and constraints
# ----------------------------------------------------------------------------

suppress_msg 1212
foreach flavour {L R SL} {
    foreach pattern [list \
        asap7sc7p5t_AO_${flavour}VT_SS_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${flavour}VT_SS_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${flavour}VT_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/$pattern
    }
}
if {$level eq "proj_cluster"} {
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $::env(TILE_LIBERTY)
}

read_verilog $::env(NETLIST)
link_design -no_black_boxes $level
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set measured [dict create \
    wns      [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    tns      [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

proc read_figures {path} {
    set found {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^(wns|tns|hold_wns|hold_tns) (\S+)$} $line -> name value]} {
            dict set found $name $value
        }
    }
    close $file
    return $found
}

# The flow's report names the figures in words
proc read_report {path} {
    set found {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^(wns|tns|hold wns|hold tns) +(-?[0-9.]+) ps$} $line -> name value]} {
            dict set found [string map {" " _} $name] $value
        }
    }
    close $file
    return $found
}

set references [list "the committed SDC's reading" [read_figures $::env(FIGURES)]]
if {[info exists ::env(REPORT)]} {
    lappend references "flow report [file tail $::env(REPORT)]" [read_report $::env(REPORT)]
}

set failed 0
foreach {source expected} $references {
    foreach name {wns tns hold_wns hold_tns} {
        if {![dict exists $expected $name]} {
            puts "FAIL $key: $source has no $name"
            set failed 1
            continue
        }
        set value [dict get $measured $name]
        set reference [dict get $expected $name]
        set limit [expr {[string match *tns $name] ? max($slack_tolerance, $total_tolerance * abs($reference)) : $slack_tolerance}]
        set line [format "%-8s %10.1f ps, %s %10.1f ps, tolerance %.1f ps" $name $value $source $reference $limit]
        if {abs($value - $reference) > $limit} {
            puts "FAIL $key: $line"
            set failed 1
        } else {
            puts "  $line"
        }
    }
}

if {!$failed} {
    puts [format "PASS $key: wns %.1f ps, tns %.1f ps, hold wns %.1f ps, hold tns %.1f ps" \
        [dict get $measured wns] [dict get $measured tns] [dict get $measured hold_wns] [dict get $measured hold_tns]]
}
exit $failed

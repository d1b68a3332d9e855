# ============================================================================
# eco_route.tcl : timing and slew repair of the routed top, on its extraction
# ============================================================================

# DATABASE (the routed, filled top), SPEF (its extraction), OUTPUT (the
# repaired database) and REPORTS come from the environment, with the flow's
# SLEW_MARGIN, SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN, CLOCK_SLEW_LIST
# (clock_slew.tcl's list of clock nets over the TT slew target) and
# TILE_INSERTION_SLOW / TILE_INSERTION_FAST (the routed tile's mean clock
# insertion, from make clock-skew-tile). ROUTE = 0 stops after the repair
# and legalisation, so that a trial can be judged on the extraction for
# unchanged nets and the resizer's estimates for new ones.
#
# The slow, typical and fast corners are loaded: sign-off judges hold at
# all three, and the routed top of sources 573cd5a on flow 1068c6b, whose
# repair timed SS and FF only, missed hold at TT alone on 5 endpoints. The
# clock edits of clock_trim.tcl come first, on the extraction
# (::trim_on_extraction), so that the repair starts from the trimmed tree.
# Cells that the repair leaves alone are locked while the new and resized
# ones are legalised; then every signal net is routed again from a whole
# global route (see the routing below).

set root      $::env(PROJECT_ROOT)
set platform  $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set tile_view $root/build/flow/proj_tile/$::env(VARIANT)/results/asap7/proj_tile/base
set route     [expr {[info exists ::env(ROUTE)] ? $::env(ROUTE) : 1}]
set reports   $::env(REPORTS)
file mkdir $reports

source $platform/liberty_suppressions.tcl

define_corners slow typical fast
foreach {corner process} {slow SS typical TT fast FF} {
    foreach flavour {L R SL} {
        foreach name [list \
            AO_${flavour}VT_${process}_nldm_211120.lib.gz \
            INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz \
            OA_${flavour}VT_${process}_nldm_211120.lib.gz \
            SIMPLE_${flavour}VT_${process}_nldm_211120.lib.gz \
            SEQ_${flavour}VT_${process}_nldm_220123.lib] {
            read_liberty -corner $corner $libraries/asap7sc7p5t_$name
        }
    }
    # The SRAMs have a typical view only, which serves every corner
    read_liberty -corner $corner $libraries/fakeram_256x64.lib
    read_liberty -corner $corner $libraries/fakeram_256x128.lib
    read_liberty -corner $corner $tile_view/proj_tile_$corner.lib
}

read_db $::env(DATABASE)
source $platform/setRC.tcl
source $root/flow/proj_cluster/rc.tcl

# Parasitics ahead of the constraints, which measure the tree's mean arrival
# for the port budgets
read_spef -corner slow $::env(SPEF)
read_spef -corner typical $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc $root/flow/proj_cluster/flow.sdc
set_propagated_clock [all_clocks]
source $root/flow/proj_cluster/tile_view.tcl
tile_view_derates

# The flow's list of barred cells, but for the hold buffers HB1xp67 to
# HB4xp67, whose delay per cell is larger than a buffer's
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
        set_dont_use $cells
    }
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# As at global routing (grt_repair.tcl), scan flops may be sized
unset_dont_use [get_lib_cells */SDFHx*_ASAP7_75t_*]

proc report_state {label} {
    utl::info FLW 970 [format "%s: setup %.1f ps, hold %.1f ps, %d setup and %d hold endpoints below zero" \
        $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# Instances and their masters and places as routed, and each signal net's
# pins, so that nets whose pins change in any way (a buffer inserted or
# removed by the clock edits or the repair) lose their wires below
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set net_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set net_before [$net getName] [net_pins $net]
}

report_state "routed"
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
source $root/flow/proj_cluster/grt.tcl
global_route -start_incremental

set ::trim_on_extraction 1
source $root/flow/proj_cluster/clock_trim.tcl
tile_view_derates
report_state "clock edits"

repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
report_state "slew repair"

# Hold cells on failing setup paths that hold no longer needs. On the
# routed top of sources 573cd5a (flow 1068c6b) the worst setup path at SS,
# xbus_in[24] into its stage register (-86.2 ps), ran through an HB4xp67 of
# 154.3 ps that an earlier round's hold repair had put there, while the
# same endpoint's hold at FF had about 100 ps to spare after the clock
# edits moved the stage (runs/top_closure.rst section 16.2). A hold cell on
# such a path becomes a plain BUFx2 when the hold slack at its output, at
# the worst corner, exceeds its own early delay there by the hold margin;
# the hold repair below then mends what the estimate missed.
proc hold_cell_delay {inst} {
    set input [get_pins [get_full_name $inst]/A]
    set output [get_pins [get_full_name $inst]/Y]
    set delay {}
    foreach edge {rise fall} {
        set value [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
        if {$delay eq "" || $value > $delay} {
            set delay $value
        }
    }
    return $delay
}
# The paths' pins are read first, as names: timing the hold side while the
# setup paths are still held stopped the session on a stale graph edge in
# a trial
set candidates {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        if {![string match HB*xp67_* [get_property $inst ref_name]]} continue
        if {[get_property $pin direction] ne "output"} continue
        dict set candidates [get_full_name $inst] 1
    }
}
set relieved {}
foreach name [dict keys $candidates] {
    set inst [get_cells $name]
    set hold [get_property [get_pins $name/Y] slack_min]
    set delay [hold_cell_delay $inst]
    if {![string is double -strict $hold] || ![string is double -strict $delay] || abs($hold) > 1e6} continue
    if {$hold > $delay + $::env(HOLD_SLACK_MARGIN)} {
        dict set relieved $name [list $hold $delay]
    }
}
utl::info FLW 938 "[dict size $candidates] hold cells on failing setup paths, [dict size $relieved] of them with hold slack to spare"
dict for {name figures} $relieved {
    utl::info FLW 929 [format "hold cell %s on a failing setup path: hold slack %.1f ps at its output, %.1f ps of early delay; replaced by a BUFx2" $name {*}$figures]
}
# A BUFx2 takes the cell's place: remove_buffers under the incremental
# global route stopped the session with GRT-0703 in a trial, while a swap
# of the cell is the resizer's own kind of change
foreach name [dict keys $relieved] {
    replace_cell [get_cells $name] BUFx2_ASAP7_75t_R
}
report_state "hold cells replaced"

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
report_state "setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_state "repaired"

# New and resized cells are legalised around the locked rest
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement -max_displacement {1000 200}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved, counted for the log: every signal net is
# routed again below
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
utl::info FLW 939 "[dict size $touched] nets with other pins than as routed"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# The router chooses the access points of a row's abutting cells together,
# so cells that abut a changed one can get new access points, and a wire
# that reaches such a cell's pin from before then stops detailed routing
# (DRT-1231: the first run of this stage stopped 34 minutes into its first
# pass on the SE pin of an untouched register). The nets of every cell in
# the same abutting run of a row as a changed cell were routed again in
# those runs; they are counted here.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set changed_names {}
foreach inst $changed {
    dict set changed_names [$inst getName] 1
}
set neighbours 0
dict for {y members} $rows {
    set members [lsort -integer -index 0 $members]
    # Runs of abutting cells
    set run {}
    set run_changed 0
    set run_end -1
    foreach member [concat $members [list [list -1 -1 {}]]] {
        lassign $member x0 x1 inst
        if {$inst eq "" || $x0 > $run_end} {
            if {$run_changed} {
                foreach other $run {
                    if {[dict exists $changed_names [$other getName]]} continue
                    incr neighbours
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                            dict set touched [$net getName] $net
                        }
                    }
                }
            }
            set run {}
            set run_changed 0
            set run_end -1
        }
        if {$inst eq ""} break
        lappend run $inst
        set run_end [expr {max($run_end, $x1)}]
        if {[dict exists $changed_names [$inst getName]]} {
            set run_changed 1
        }
    }
}
utl::info FLW 972 "[llength $changed] cells new, resized or moved, $neighbours cells abutting them; [dict size $touched] nets to route again"
report_state "legalised"

if {!$route} {
    write_db $::env(OUTPUT)
    exit
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every signal net is routed again, from a whole global route. The first
# run of this stage on the routed top of sources 573cd5a (flow 1068c6b)
# routed only the touched nets, and its detailed routing stopped at its
# third pass with DRT-1231 on the SI pin of an untouched SDFHx1, whose nets
# then lost their wires for a second attempt, which stopped at the same
# pass on the SE pin of another untouched SDFHx1 (runs/top_closure.rst
# section 16.3; section 11.3 met the same on this top's predecessor). The
# likely cause, not confirmed: pin access is worked out with the old wires
# in place, so pins of untouched nets can be left without an access point,
# which the router meets only when it rips such a net up. Each attempt cost about an hour and ten
# minutes to that pass, about as much as routing the die afresh (1 h 53
# min on the flow's own run). The whole route moves every net, so the
# repair's margins, taken on the old extraction, did not hold on the
# routed result (section 16.4).
global_route -end_incremental
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 928 "$destroyed signal nets lose their wires for a whole route"
global_route -congestion_iterations 30 -congestion_report_file $reports/eco_congestion.rpt -verbose
# A pin that still has no access point stops the router (DRT-1231), whose
# error names it only in the log: its cell's nets then lose their wires too
# and the router starts again, at most twice
proc route_touched {} {
    detailed_route -output_drc $::reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 \
        -drc_report_iter_step 1
}
for {set attempt 1} {1} {incr attempt} {
    set log $reports/eco_route_$attempt.log
    if {![catch {tee -file $log route_touched} message]} break
    set file [open $log]
    set text [read $file]
    close $file
    if {$attempt >= 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $text -> name pin]} {
        error $message
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        error "$message: no instance $name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::warn FLW 973 "detailed routing stopped on $name/$pin without an access point; its nets lose their wires for attempt [expr {$attempt + 1}]"
}
check_antennas -report_file $reports/eco_antennas.log

# Fill again, as the flow's fill step does
set fill {}
foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill
global_connect
check_placement -verbose
write_db $::env(OUTPUT)

# ============================================================================
# grt_repair.tcl : clock edits, slew and timing repair of the top at global routing
# ============================================================================

# DATABASE (the flow's global route), OUTPUT (the repaired global route),
# CLOCK_SLEW_LIST (clock_slew.tcl's list of clock nets over the TT target,
# on global-route parasitics) and REPORTS come from the environment, with
# the flow's SLEW_MARGIN, SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN.
#
# The routed top of sources 833fcbb read its clock offsets, clock slew,
# slew and timing misses on its extraction within about 10 ps of what the
# same global route reads on global-route parasitics (runs/top_closure.rst
# section 11.4). A repair of the routed top costs a whole detailed route
# with this router and stopped on pins without access beside the repair
# (sections 11.2 and 11.3), so the repair runs here, ahead of detailed
# routing: the clock edits of clock_trim.tcl first, then slew, then setup
# and hold at both corners. Each step is followed by the detailed placer
# and an incremental global route of the nets it changed, as in the flow's
# own repair at global routing. The repair commands run outside an explicit
# incremental global route: they open their own, and wrapped in a second
# one, the setup repair stopped with GRT-0229 (an edge usage of 65535) in the
# trial of section 11.4.

set root      $::env(PROJECT_ROOT)
set platform  $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set tile_view $root/build/flow/proj_tile/$::env(VARIANT)/results/asap7/proj_tile/base
set reports   $::env(REPORTS)
file mkdir $reports

source $platform/liberty_suppressions.tcl

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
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
    # The SRAMs have a typical view only, which serves both corners
    read_liberty -corner $corner $libraries/fakeram_256x64.lib
    read_liberty -corner $corner $libraries/fakeram_256x128.lib
    read_liberty -corner $corner $tile_view/proj_tile_$corner.lib
}

read_db $::env(DATABASE)
if {![grt::have_routes]} {
    utl::error FLW 940 "$::env(DATABASE) holds no global route"
}
source $platform/setRC.tcl
source $root/flow/proj_cluster/rc.tcl
source $root/flow/proj_cluster/grt.tcl
# The flow's routing layers (MIN_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER and
# MAX_ROUTING_LAYER)
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1

# The tile view's arcs are its late arcs (tile_view.tcl), so its cell takes
# an early derate of its own after each reading of the constraints
source $root/flow/proj_cluster/tile_view.tcl

read_sdc $root/flow/proj_cluster/flow.sdc
set_propagated_clock [all_clocks]
tile_view_derates
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
        set_dont_use $cells
    }
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Scan flops are barred so that synthesis maps none, but a weak SDFHx1 that
# drives a long net stays the worst path unless it can be sized: the routed
# top of runs/top_closure.rst section 12.6 missed by 37.4 ps from one whose
# QN had a 170.6 ps slew
unset_dont_use [get_lib_cells */SDFHx*_ASAP7_75t_*]

proc report_state {label} {
    utl::info FLW 970 [format "%s: setup %.1f ps, hold %.1f ps, %d setup and %d hold endpoints below zero" \
        $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# Legalisation and an incremental global route of the nets that a step
# changed. On the top of sources 573cd5a the incremental route after the
# setup repair stopped with GRT-0116 (congestion), while a whole global
# route of the repaired database found no overflow on any layer
# (runs/top_closure.rst section 13.3), so the incremental routes may end
# congested and the stage ends with a whole global route, which must not.
proc settle {label} {
    global_route -start_incremental
    detailed_placement -max_displacement {1000 200}
    global_route -end_incremental -allow_congestion -congestion_report_file $::reports/congestion_$label.rpt
    estimate_parasitics -global_routing
    report_state $label
}

estimate_parasitics -global_routing
report_state "global route"

# The detailed placer's state must exist before insert_buffer: without it,
# insert_buffer stopped twice with a floating point exception in the
# placer's macro check (section 11.4)
detailed_placement -max_displacement {1000 200}

# ----------------------------------------------------------------------------
# Clock edits
# ----------------------------------------------------------------------------

set start [clock seconds]
global_route -start_incremental
source $root/flow/proj_cluster/clock_trim.tcl
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $reports/congestion_clock_edits.rpt
estimate_parasitics -global_routing

# The offsets once the edited nets have their global routes, without derates
unset_timing_derate
set ::register_mean [register_mean]
lassign [stage_offsets $stage_pins] slow fast
utl::info FLW 941 [format "after the clock edits: register mean %.1f ps slow, %.1f ps fast; crossing bus stages %+.1f, %+.1f ps" \
    [dict get $::register_mean slow] [dict get $::register_mean fast] $slow $fast]
foreach tile [lsort -dictionary $tiles] {
    set offsets {}
    foreach corner $::corners {
        lappend offsets [expr {[latency [get_pins $tile/clk] $corner] + [dict get $insertion $corner] - [dict get $::register_mean $corner]}]
    }
    utl::info FLW 942 [format "after the clock edits: %s at %+.1f ps slow, %+.1f ps fast" $tile {*}$offsets]
}
dict for {unit registers} $port_gates {
    utl::info FLW 947 [format "after the clock edits: %s gated registers at %+.1f ps slow, %+.1f ps fast" \
        $unit {*}[gate_registers_offsets $registers]]
}
read_sdc $root/flow/proj_cluster/flow.sdc
set_propagated_clock [all_clocks]
tile_view_derates
report_state "clock edits"
utl::info FLW 943 "clock edits took [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout, then setup and hold
# ----------------------------------------------------------------------------

set start [clock seconds]
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
settle "slew_repair"
utl::info FLW 944 "slew repair took [expr {[clock seconds] - $start}] s"

set start [clock seconds]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
settle "setup_repair"
utl::info FLW 945 "setup repair took [expr {[clock seconds] - $start}] s"

set start [clock seconds]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
settle "hold_repair"
utl::info FLW 946 "hold repair took [expr {[clock seconds] - $start}] s"

# Whole global route of the repaired database, as the flow's global route
# runs it
set start [clock seconds]
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_grt_repair.rpt -verbose
estimate_parasitics -global_routing
report_state "whole global route"
utl::info FLW 949 "whole global route took [expr {[clock seconds] - $start}] s"

# Pins over the slew limit on the current parasitics
proc slew_violations {} {
    return [sta::max_slew_violation_count]
}

# The repair reads its own incremental routes, which may end congested, and
# the whole route then moves nets and gives back much of the gain: on the
# top of runs/top_closure.rst section 14.3 setup read -98.1 ps after the
# first round, and -50.6 and -43.1 ps after a second and a third run in
# scratch. The whole route also lengthens nets past the slew limit: after
# the first round of that build, 264 pins read over 0.32 ns (worst 573 ps,
# buffers of the placement's repair driving 100 um or more), and its routed
# predecessor of sources 573cd5a kept 200 at SS (section 14.1). Two more
# rounds, each with the slew repair first, run while setup or hold is below
# zero or a pin is over the slew limit.
for {set round 2} {$round <= 3} {incr round} {
    set slews [slew_violations]
    utl::info FLW 971 "before round $round: $slews pins over the slew limit"
    if {[sta::worst_slack_cmd max] >= 0.0 && [sta::worst_slack_cmd min] >= 0.0 && $slews == 0} break
    set start [clock seconds]
    repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
    settle "slew_repair_$round"
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
    settle "setup_repair_$round"
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    settle "hold_repair_$round"
    global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_grt_repair_$round.rpt -verbose
    estimate_parasitics -global_routing
    report_state "whole global route, round $round"
    utl::info FLW 949 "repair round $round took [expr {[clock seconds] - $start}] s"
}

# The last whole route may again leave pins over the slew limit: a last slew
# repair with the incremental route of the nets it changed, then hold, since
# the new buffers move arrivals
set slews [slew_violations]
utl::info FLW 971 "after the rounds: $slews pins over the slew limit"
if {$slews > 0} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
    settle "slew_repair_last"
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    settle "hold_repair_last"
    utl::info FLW 971 "after the last slew repair: [slew_violations] pins over the slew limit"
}

# Hold margin on the scan inputs, which detailed routing moved past the
# repair's margin on the routed top of sources 573cd5a
source $root/flow/proj_cluster/si_hold.tcl

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_repair_electrical.rpt
write_db $::env(OUTPUT)

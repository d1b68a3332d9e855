# ============================================================================
# eco.tcl : cluster gate balance, clock branches of tiles, crossing bus
# and SRAMs, and timing repair on the built tree
# ============================================================================

# Constraints again, now that the port budgets can count from the tree's
# mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
mend_clock_sinks
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree procedures
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/proj_cluster/clock_common.tcl

# Nets of the clock tree below a net, each with its driving pin
proc tree_nets {net} {
    set found [list $net]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_property [$load instance] ref_name]
        if {![string match BUF* $cell] && ![string match CLKBUF* $cell]} continue
        set output [get_pins -of_objects [$load instance] -filter "direction == output"]
        set next [get_nets -quiet -of_objects $output]

        # The tree builder's dummy loads drive nothing
        if {$next eq "" || $next eq "NULL"} continue
        lappend found {*}[tree_nets $next]
    }
    return $found
}

set corners {slow fast}
sta::worst_slack_cmd max
# ----------------------------------------------------------------------------
# Tile clock branches
# ----------------------------------------------------------------------------

# A tile's registers lie its insertion delay (the max_clock_tree_path arc of
# its timing view) behind its clock pin, so the pin must see the clock that
# much ahead of the top's registers. Only leaf nets of the tree pass near the
# tile pins, so each tile gets a branch of its own: a chain of buffers from
# the nearest pin of an ungated tree net to the tile pin. The net is chosen
# so that the tile's registers land nearest the mean of the top's registers
# at SS and FF, on arrivals without the constraints' derates, as the clock
# skew check reads them. The buffers come from insert_buffer, which keeps
# the timer's graph up to date (cells made with make_instance and
# connect_pin were not timed here).
set ::tile_insertion [dict create \
    slow [insertion $::env(TILE_VIEWS)/proj_tile_slow.lib] \
    fast [insertion $::env(TILE_VIEWS)/proj_tile_fast.lib]]
set tile_limit 46.9

# Delay stages below the split net (see below)
set ::tile_split_stages 3
unset_timing_derate

# Input pin of a net nearest a point, with its location and distance in um
set ::scale [[ord::get_db_block] getDbUnitsPerMicron]
proc nearest_pin {net x y} {
    set best {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[string match tile_clock_* [get_full_name [$pin instance]]]} continue
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] px py
        set far [expr {(abs($px - $x) + abs($py - $y)) / double($::scale)}]
        if {![llength $best] || $far < [lindex $best 3]} {
            set best [list $pin $px $py $far]
        }
    }
    return $best
}

# Registers' offset from the mean through a tile pin at each corner
proc tile_offsets {tile} {
    set offsets {}
    foreach corner $::corners {
        lappend offsets [expr {[latency [get_pins $tile/clk] $corner] \
            + [dict get $::tile_insertion $corner] - [dict get $::register_mean $corner]}]
    }
    return $offsets
}

set ::corners $corners
set ::register_mean [register_mean]
utl::info FLW 956 [format "register mean %.1f ps slow, %.1f ps fast, no derates" \
    [dict get $::register_mean slow] [dict get $::register_mean fast]]

set block [ord::get_db_block]
set root_net [get_nets [[[$block findBTerm clk] getNet] getName]]
set buffer_cell [lindex [get_lib_cells */BUFx12_ASAP7_75t_L] 0]

# Gated branches to the mean first, since delays ahead of early gates draw
# the mean later: balanced after the branches, the gates moved the mean by
# 36 ps at SS and left two tiles 88 ps ahead of it in a trial
source $::env(PROJECT_ROOT)/flow/proj_cluster/balance.tcl

# Split: the first net of the tree with more than one load is the latest
# point that every branch shares. Delay buffers go between it and its
# loads, so that the top's registers, clock gates and SRAMs come later by
# that many stages, while the chains to the far tiles start above them.
# From the middle of the die, the corner tiles' pins lie 300 to 360 um
# away, and even from the split net their registers came 48 to 72 ps after
# the registers' mean with one delay stage; three put all ten tiles within
# 39.1 ps of it (runs/top_closure.rst section 5).
set split $root_net
while {[llength [get_pins -of_objects $split -filter "direction == input"]] == 1} {
    set load [get_pins -of_objects $split -filter "direction == input"]
    set output [get_pins -of_objects [$load instance] -filter "direction == output"]
    set split [get_nets -of_objects $output]
}
set split_loads [get_pins -of_objects $split -filter "direction == input"]
set split_driver [get_pins -of_objects $split -filter "direction == output"]
lassign [[sta::sta_to_db_inst [$split_driver instance]] getLocation] sx sy
set delay_stages $::tile_split_stages
for {set stage 0} {$stage < $delay_stages} {incr stage} {
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [lindex $split_loads 0]] -load_pins $split_loads \
        -location [list [expr {$sx / double($::scale)}] [expr {$sy / double($::scale)}]] \
        -buffer_name tile_split_$stage -net_name tile_split_${stage}_net
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set ::register_mean [register_mean]
utl::info FLW 957 [format "%d delay stages below %s: register mean %.1f ps slow, %.1f ps fast" \
    $delay_stages [get_full_name $split] [dict get $::register_mean slow] [dict get $::register_mean fast]]

# Each branch is a chain of buffers from the nearest pin of the source net to
# the tile pin, one every 100 um or less. Buffers 50 um apart took 45 ps a
# stage at SS, most of it in the cell, and a single buffer driving 90 to
# 300 um of wire was up to 200 ps later than a plain estimate. The chain's
# delay is taken as 59 ps a stage at SS and 42 at FF, fitted to the trials'
# chains. The branches' load on the tree nets makes the registers 9 to 16
# ps later at SS and 5 to 11 at FF, which the estimate takes ahead. The tiles came out about 40 ps
# earlier at SS than at FF against the mean, so the choice takes the worse
# of the two corners, which centres them between (runs/top_closure.rst
# section 5). The
# chains are built once: removing a chain's cells and building it again
# left the tile pin without a clock arrival in the timer, so there is no
# second pass.
set ::segment 100.0
proc chain_stages {far} {
    return [expr {max(1, int(ceil($far / $::segment)))}]
}

set branches {}
set tree [tree_nets $root_net]
dict for {tile net_name} $::tile_clocks {
    set pin_box [[[$block findInst $tile] findITerm clk] getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    set best {}
    foreach candidate $tree {
        if {[string match tile_clock_* [get_full_name $candidate]]} continue
        set nearest [nearest_pin $candidate $x $y]
        if {![llength $nearest]} continue
        lassign $nearest pin px py far
        set stages [chain_stages $far]
        set cost 0.0
        set predicted {}
        foreach corner $corners {
            set branch [expr {$stages * [dict get {slow 59.0 fast 42.0} $corner]}]
            set offset [expr {[latency $pin $corner] + $branch + [dict get $::tile_insertion $corner] \
                - [dict get $::register_mean $corner] - [dict get {slow 15.0 fast 8.0} $corner]}]
            lappend predicted $offset
            set cost [expr {max($cost, abs($offset))}]
        }
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $candidate $px $py $far $stages $predicted]
        }
    }
    lassign $best cost source px py far stages predicted

    # The tile pin joins the source net, and the chain is inserted from the
    # tile back to the source. Parasitics are estimated again first, since
    # insert_buffer stops on a net changed since the last estimate (EST-0104).
    connect_pin $source [get_pins $tile/clk]
    estimate_parasitics -placement
    set suffix [regsub -all {[^0-9]} $tile {}]
    set load [get_pins $tile/clk]
    for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
        set fraction [expr {double($stage) / $stages}]
        set location [list [expr {($px + ($x - $px) * $fraction) / double($::scale)}] \
                           [expr {($py + ($y - $py) * $fraction) / double($::scale)}]]
        insert_buffer -buffer_cell $buffer_cell -load_pins $load -location $location \
            -buffer_name tile_clock_${suffix}_$stage -net_name tile_clock_${suffix}_${stage}_net
        set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        set load [get_pins [get_full_name [$driver instance]]/A]
    }
    dict set branches $tile [list $source $far $stages $predicted]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set ::register_mean [register_mean]
utl::info FLW 956 [format "register mean %.1f ps slow, %.1f ps fast with the branches" \
    [dict get $::register_mean slow] [dict get $::register_mean fast]]
# The chain model misses by up to 30 ps, and chains from the split net's
# delay stages came out early (tiles 5 and 9 at -57.6 and -59.0 ps at SS
# in a trial), so delay buffers then go ahead of an early tile's pin, as
# many as bring it nearest the mean at the worse corner. A delay buffer
# takes about 26 ps at SS and 17 at FF.
set trims 0
dict for {tile branch} $branches {
    lassign [tile_offsets $tile] slow fast
    set best {0 0.0}
    for {set count 0} {$count <= 3} {incr count} {
        set cost [expr {max(abs($slow + 26.0 * $count), abs($fast + 17.0 * $count))}]
        if {$count == 0 || $cost < [lindex $best 1]} {
            set best [list $count $cost]
        }
    }
    set load [get_pins $tile/clk]
    set box [[[sta::sta_to_db_inst [get_cells $tile]] findITerm clk] getBBox]
    for {set stage 0} {$stage < [lindex $best 0]} {incr stage} {
        insert_buffer -buffer_cell $buffer_cell -load_pins $load \
            -location [list [expr {[$box xCenter] / double($::scale)}] [expr {[$box yCenter] / double($::scale)}]] \
            -buffer_name tile_delay -net_name tile_delay_net
        set load [inserted_input $load]
        incr trims
    }
}
if {$trims} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set ::register_mean [register_mean]
}
utl::info FLW 984 "$trims delay buffers ahead of early tile pins"

set missed 0
dict for {tile branch} $branches {
    lassign $branch source far stages predicted
    set offsets [tile_offsets $tile]
    utl::info FLW 958 [format "%s registers at %+.1f ps slow, %+.1f ps fast from the mean (estimate %+.1f, %+.1f), %d buffers from %s %.1f um away" \
        $tile {*}$offsets {*}$predicted $stages [get_full_name $source] $far]
    foreach offset $offsets {
        if {abs($offset) > $tile_limit} {
            incr missed
        }
    }
}
if {$missed} {
    utl::warn FLW 959 "$missed tile offsets beyond $tile_limit ps"
}

# ----------------------------------------------------------------------------
# Crossing bus stages and SRAMs
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/proj_cluster/crossing_clock.tcl
source $::env(PROJECT_ROOT)/flow/proj_cluster/sram_clock.tcl

# Registers beyond the port skew limit
foreach corner $::corners {
    set values {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_property [$pin instance] ref_name]
        if {![string match DFF* $cell] && ![string match SDF* $cell]} continue
        lappend values [expr {[latency $pin $corner] - [dict get $::register_mean $corner]}]
    }
    set values [lsort -real $values]
    set beyond 0
    foreach value $values {
        if {abs($value) > 46.9} {
            incr beyond
        }
    }
    utl::info FLW 976 [format "%s: registers %+.1f to %+.1f ps from the mean, %d of %d beyond 46.9 ps" \
        $corner [lindex $values 0] [lindex $values end] $beyond [llength $values]]
}
foreach corner $::corners {
    set values {}
    foreach pin [get_pins -hierarchical {u_xbus.first*/CLK u_xbus.bus_out*/CLK}] {
        lappend values [expr {[latency $pin $corner] - [dict get $::register_mean $corner]}]
    }
    set values [lsort -real $values]
    utl::info FLW 977 [format "%s: crossing bus stages %+.1f to %+.1f ps from the mean" $corner [lindex $values 0] [lindex $values end]]
}
source $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

# The chains were stitched by location before the tree existed, and 9,093
# of the top's 12,617 hold buffers at global routing ended at SI pins. The
# top's chains are stitched again with each clock leaf's flops together,
# ahead of the hold repair (runs/top_closure.rst section 12.5).
source $::env(PROJECT_ROOT)/flow/proj_cluster/scan_reorder.tcl

# The chains' nets were changed through the database, so the estimates are
# made again before the repair (EST-0104 otherwise)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The strips west of the SRAMs were kept free for hold buffers on their
# inputs. Their blockages go now, so that the placer can use them.
set block [ord::get_db_block]
set freed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] <= 4.0 * [$block getDbUnitsPerMicron] + 1 && [$box getDY] > 100 * [$block getDbUnitsPerMicron]} {
        odb::dbBlockage_destroy $blockage
        incr freed
    }
}
utl::info FLW 953 "$freed hold-buffer strips freed"

# Placement's repair aims 20% below the slew limit, yet the routed top left
# 514 pins over it, mostly on long select nets of the unload mux, so the
# tree step repairs again with more margin
repair_design -slew_margin 35 -cap_margin 20

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Repair buffers on wires across a tile row land over a tile (DPL-0036 at
# the stock reach), as in placement
detailed_placement -max_displacement {1000 200}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# clock_trim.tcl : clock edits of the routed top ahead of its repair
# ============================================================================

# Sourced by grt_repair.tcl with the slow and fast corners loaded and the
# global route's parasitics estimated, ahead of its repair (eco_route.tcl
# sources it on a routed extraction). The routed top of sources 833fcbb
# (runs/top_closure.rst sections 10.2 and 10.5) read after routing:
# - the crossing bus stages 68 ps ahead of the registers' mean at SS (port
#   skew; the spine's wire had been estimated on M5 in the tree step);
# - every tile 15 to 51 ps ahead of the mean at SS and 20 to 42 ps at FF,
#   which also makes the tiles' outputs into the ingress miss hold at FF;
# - 210 clock pins over 60 ps of slew at TT, on leaf nets whose loads lie
#   far apart or far from their buffer, and on single buffers that drive an
#   SRAM or a tile pin from 50 to 220 um away.
# Delay buffers go ahead of the crossing bus spine, of each tile pin and of
# the stream input's clock gate, and each clock net that clock_slew.tcl
# listed at TT (CLOCK_SLEW_LIST) is mended by the shape of its loads. The
# new cells are legalised, and their nets routed, with the repair's.

# On the routed top's extraction (eco_route.tcl sets ::trim_on_extraction)
# no drift to detailed routing is left to allow for: the crossing bus, the
# tiles and the port registers are aimed at the register mean itself.
source $::env(PROJECT_ROOT)/flow/proj_cluster/clock_common.tcl
if {![info exists ::trim_on_extraction]} {
    set ::trim_on_extraction 0
}

set trim_cell [lindex [get_lib_cells */BUFx12_ASAP7_75t_L] 0]
set ::corners {slow fast}
set ::scale [[ord::get_db_block] getDbUnitsPerMicron]

# Delay buffers that bring a branch nearest its targets from the mean (slow
# and fast) at the worse corner, given its offsets. A BUFx12 beside the pin it drives, or
# beside the next buffer, is taken as 18 ps at SS and 11 at FF: the tree
# step's 26 and 17 ps were for buffers that drive their branch's wire,
# and these drive a short one.
proc trim_count {slow fast target least most} {
    lassign $target slow_target fast_target
    set best {}
    for {set count $least} {$count <= $most} {incr count} {
        set cost [expr {max(abs($slow + 18.0 * $count - $slow_target), abs($fast + 11.0 * $count - $fast_target))}]
        if {![llength $best] || $cost < [lindex $best 1]} {
            set best [list $count $cost]
        }
    }
    return [lindex $best 0]
}

proc place_of {pin} {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    return [list [expr {$x / double($::scale)}] [expr {$y / double($::scale)}]]
}

# Offsets as the tree step and the project's clock skew check take them,
# without derates; the constraints are read again after the edits
unset_timing_derate
sta::worst_slack_cmd max
set ::register_mean [register_mean]
utl::info FLW 960 [format "register mean %.1f ps slow, %.1f ps fast, no derates" \
    [dict get $::register_mean slow] [dict get $::register_mean fast]]

# ----------------------------------------------------------------------------
# Crossing bus: delay buffers ahead of the spine's first buffer
# ----------------------------------------------------------------------------

set stage_pins [get_pins -hierarchical {u_xbus.first*/CLK u_xbus.bus_out*/CLK}]
proc stage_offsets {pins} {
    set offsets {}
    foreach corner $::corners {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [latency $pin $corner]}]
        }
        lappend offsets [expr {$total / [llength $pins] - [dict get $::register_mean $corner]}]
    }
    return $offsets
}
lassign [stage_offsets $stage_pins] slow fast
if {$::trim_on_extraction} {
    # Every stage register counts in the port skew, so the count puts the
    # stage registers' extremes nearest the mean at both corners. A BUFx12
    # at the spine's start, beside the next one, read 21.1 ps at SS and
    # 12.7 ps at FF on the extraction of the routed top of sources 573cd5a
    # (runs/top_closure.rst section 16.2). The clock slew repair at global
    # routing split leaf nets of that top, so that part of a row sat behind
    # a buffer of the split and the rest on the leaf itself, 30 to 40 ps
    # earlier at SS. A row whose leaf drives both gets a buffer ahead of the
    # registers on the leaf as well, and the count takes those registers at
    # their row's buffered ones.
    set equalise {}
    set predicted {}
    foreach leaf [get_cells crossing_leaf_*] {
        set output [get_pins -of_objects $leaf -filter "direction == output"]
        set direct {}
        set buffered {}
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set master [get_property [$load instance] ref_name]
            if {[string match DFF* $master] || [string match SDF* $master]} {
                lappend direct $load
            } elseif {[string match BUF* $master]} {
                set next [get_nets -of_objects [get_pins -of_objects [$load instance] -filter "direction == output"]]
                lappend buffered {*}[gated_registers $next]
            }
        }
        if {[llength $direct] && [llength $buffered]} {
            lappend equalise $direct
            set counted $buffered
        } else {
            set counted [concat $direct $buffered]
        }
        foreach corner $::corners {
            foreach pin $counted {
                dict lappend predicted $corner [expr {[latency $pin $corner] - [dict get $::register_mean $corner]}]
            }
        }
    }
    set extremes {}
    foreach corner $::corners {
        set values [lsort -real [lmap pin $stage_pins {expr {[latency $pin $corner] - [dict get $::register_mean $corner]}}]]
        utl::info FLW 932 [format "%s: crossing bus stage registers %+.1f to %+.1f ps from the mean as routed" $corner [lindex $values 0] [lindex $values end]]
        set values [lsort -real [dict get $predicted $corner]]
        dict set extremes $corner [list [lindex $values 0] [lindex $values end]]
    }
    set best {}
    for {set n 0} {$n <= 6} {incr n} {
        set cost 0.0
        foreach {corner step} {slow 21.1 fast 12.7} {
            foreach value [dict get $extremes $corner] {
                set cost [expr {max($cost, abs($value + $step * $n))}]
            }
        }
        if {![llength $best] || $cost < [lindex $best 1]} {
            set best [list $n $cost]
        }
    }
    set count [lindex $best 0]
    utl::info FLW 935 [format "crossing bus stage registers %+.1f to %+.1f ps slow, %+.1f to %+.1f ps fast from the mean with %d rows evened; %d delay buffers put the worst at %.1f ps" \
        {*}[dict get $extremes slow] {*}[dict get $extremes fast] [llength $equalise] $count [lindex $best 1]]
    foreach pins $equalise {
        set tx 0.0
        set ty 0.0
        foreach pin $pins {
            lassign [place_of $pin] x y
            set tx [expr {$tx + $x}]
            set ty [expr {$ty + $y}]
        }
        insert_buffer -buffer_cell $trim_cell -load_pins $pins \
            -location [list [expr {$tx / [llength $pins]}] [expr {$ty / [llength $pins]}]] \
            -buffer_name crossing_even -net_name crossing_even_net
    }
} else {
    set count [trim_count $slow $fast {-10.0 -10.0} 0 4]
}

# The spine's first buffer: up from a stage register through the buffers
# that the tree step named crossing_* and the clock slew repair's splits
set load [lindex $stage_pins 0]
while 1 {
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    if {![string match crossing_* [get_full_name [$driver instance]]] && ![string match clock_split* [get_full_name [$driver instance]]]} break
    set load [get_pins [get_full_name [$driver instance]]/A]
}
for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -buffer_cell $trim_cell -load_pins $load -location [place_of $load] \
        -buffer_name crossing_trim -net_name crossing_trim_net
    set load [inserted_input $load]
}
utl::info FLW 961 [format "crossing bus stages at %+.1f ps slow, %+.1f ps fast from the mean: %d delay buffers ahead of %s" \
    $slow $fast $count [get_full_name [$load instance]]]

# ----------------------------------------------------------------------------
# Tiles: delay buffers beside each tile's clock pin
# ----------------------------------------------------------------------------

# At least one, since every tile was early at both corners and the single
# buffers that drive five of the tile pins from afar left them over the
# slew limit; the buffer beside the pin drives a short wire. The tiles aim
# 24 ps early at SS and 14 ps late at FF: trimmed to the mean here, they
# moved 24 ps later at SS and 14 ps earlier at FF by the routed extraction,
# since
# global-route parasitics put the registers' mean later than the
# extraction does and the tile pins less so (runs/top_closure.rst section
# 12.6: -19.5 to +18.6 and +4.2 to +25.1 ps here, -2.4 to +50.3 and -13.3
# to +14.6 ps routed).
set tile_view $::env(PROJECT_ROOT)/build/flow/proj_tile/$::env(VARIANT)/results/asap7/proj_tile/base
if {$::trim_on_extraction} {
    # The tile's registers sit at its pin's arrival plus their mean
    # insertion, as the project's clock skew check takes them; the view's
    # max_clock_tree_path (379.1 ps at SS on the tile of sources 573cd5a)
    # lies 19.6 ps above that mean
    set insertion {}
    foreach corner $::corners {
        dict set insertion $corner [measured_insertion $::env(TILE_INSERTION_[string toupper $corner]) $corner]
    }
    set tile_target {0.0 0.0}
    set tile_least 0
} else {
    set insertion [dict create slow [insertion $tile_view/proj_tile_slow.lib] fast [insertion $tile_view/proj_tile_fast.lib]]
    set tile_target {-24.0 14.0}
    set tile_least 1
}
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "proj_tile"} {
        lappend tiles [$inst getName]
    }
}
set trimmed {}
foreach tile [lsort -dictionary $tiles] {
    set pin [get_pins $tile/clk]
    set offsets {}
    foreach corner $::corners {
        lappend offsets [expr {[latency $pin $corner] + [dict get $insertion $corner] - [dict get $::register_mean $corner]}]
    }
    set count [trim_count {*}$offsets $tile_target $tile_least 4]
    set box [[[[ord::get_db_block] findInst $tile] findITerm clk] getBBox]
    set load $pin
    for {set stage 0} {$stage < $count} {incr stage} {
        insert_buffer -buffer_cell $trim_cell -load_pins $load \
            -location [list [expr {[$box xCenter] / double($::scale)}] [expr {[$box yCenter] / double($::scale)}]] \
            -buffer_name tile_trim -net_name tile_trim_net
        set load [inserted_input $load]
    }
    dict set trimmed [get_full_name [get_nets -of_objects $load]] $tile
    utl::info FLW 962 [format "%s at %+.1f ps slow, %+.1f ps fast from the mean: %d delay buffers" $tile {*}$offsets $count]
}

# ----------------------------------------------------------------------------
# Stream input: delay buffers ahead of its clock gate
# ----------------------------------------------------------------------------

# The held beat's 129 registers take the input stream's data behind a clock
# gate of their own, so they count in the port skew. They read 56 ps ahead
# of the mean at SS after routing, and their outputs missed hold into the
# south delivery at FF (runs/top_closure.rst section 12.6). The unload's
# output registers, the other gated port registers, read within 1 ps of the
# mean on global-route parasitics (section 13) and are left as they are.
proc gate_registers_offsets {registers} {
    set offsets {}
    foreach corner $::corners {
        set total 0.0
        foreach pin $registers {
            set total [expr {$total + [latency $pin $corner]}]
        }
        lappend offsets [expr {$total / [llength $registers] - [dict get $::register_mean $corner]}]
    }
    return $offsets
}
set port_gates {}
foreach gate {u_stream_in.u_gate.u_icg} {
    if {[[ord::get_db_block] findInst $gate] eq "NULL"} {
        utl::error FLW 978 "no clock gate $gate"
    }
    set unit [lindex [split $gate .] 0]
    set registers [gated_registers [get_nets -of_objects [get_pins $gate/GCLK]]]
    if {[llength $registers] == 0} {
        utl::error FLW 978 "no registers behind $gate"
    }
    dict set port_gates $unit $registers
    set offsets [gate_registers_offsets $registers]
    set count [trim_count {*}$offsets {0.0 0.0} 0 6]
    set load [get_pins $gate/CLK]
    lassign [place_of $load] x y
    for {set stage 0} {$stage < $count} {incr stage} {
        insert_buffer -buffer_cell $trim_cell -load_pins $load -location [list $x $y] \
            -buffer_name port_trim -net_name port_trim_net
        set load [inserted_input $load]
    }
    utl::info FLW 969 [format "%s: %d registers at %+.1f ps slow, %+.1f ps fast from the mean: %d delay buffers" \
        $gate [llength $registers] {*}$offsets $count]
}

# ----------------------------------------------------------------------------
# Port registers far from the mean, on the extraction
# ----------------------------------------------------------------------------

# Sign-off's port skew takes every register that a port reaches or that
# reaches a port, against the registers' mean. On the routed top of sources
# 573cd5a (flow 1068c6b) the unload's beat registers read 54 ps after the
# mean at SS and 59 ps at FF, because their leaf buffer hangs at the far end
# of a 39 fF net (116 ps from the buffer before it at SS), and some of the
# unload's registers read 50 ps before it at SS (runs/top_closure.rst
# section 16.2). The crossing bus stages and the stream input's gated
# registers are trimmed above. Of the others, grouped by the buffer or gate
# that drives their clock pins:
# - a group more than 35 ps after the mean at either corner, whose driver's
#   input net runs more than 40 um, gets a buffer midway on that net, which
#   halves the wire's delay;
# - a group more than 35 ps before the mean gets the delay buffers ahead of
#   its driver that bring its extremes nearest the mean at both corners.
proc clock_input {inst} {
    set master [get_property $inst ref_name]
    if {[string match BUF* $master]} {
        return [get_pins [get_full_name $inst]/A]
    }
    if {[string match ICG* $master]} {
        return [get_pins [get_full_name $inst]/CLK]
    }
    return {}
}
if {$::trim_on_extraction} {
    set port_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend port_inputs $port
        }
    }
    set port_outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend port_outputs $port
        }
    }
    set handled {}
    foreach pin $stage_pins {
        dict set handled [get_full_name [$pin instance]] 1
    }
    dict for {unit registers} $port_gates {
        foreach pin $registers {
            dict set handled [get_full_name [$pin instance]] 1
        }
    }
    set port_registers {}
    foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] [get_fanin -to $port_outputs -startpoints_only -flat]] {
        if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
        set inst [$pin instance]
        set master [get_property $inst ref_name]
        if {![string match DFF* $master] && ![string match SDF* $master]} continue
        set name [get_full_name $inst]
        if {[dict exists $handled $name]} continue
        dict set port_registers $name [get_pins $name/CLK]
    }
    set groups {}
    dict for {name pin} $port_registers {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        dict lappend groups [get_full_name [$driver instance]] $pin
    }
    set mids 0
    set delays 0
    dict for {driver pins} $groups {
        set extremes {}
        foreach corner $::corners {
            set values [lsort -real [lmap pin $pins {expr {[latency $pin $corner] - [dict get $::register_mean $corner]}}]]
            dict set extremes $corner [list [lindex $values 0] [lindex $values end]]
        }
        lassign [dict get $extremes slow] slow_low slow_high
        lassign [dict get $extremes fast] fast_low fast_high
        set input [clock_input [get_cells $driver]]
        if {$input eq ""} continue
        if {max($slow_high, $fast_high) > 35.0} {
            set source [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
            lassign [place_of $source] sx sy
            lassign [place_of $input] lx ly
            set distance [expr {abs($lx - $sx) + abs($ly - $sy)}]
            if {$distance <= 40.0} continue
            insert_buffer -buffer_cell $trim_cell -load_pins $input \
                -location [list [expr {($sx + $lx) / 2.0}] [expr {($sy + $ly) / 2.0}]] \
                -buffer_name port_mid -net_name port_mid_net
            incr mids
            utl::info FLW 936 [format "%s: %d port registers at %+.1f to %+.1f ps slow, %+.1f to %+.1f ps fast; a buffer midway on its %.1f um input net" \
                $driver [llength $pins] $slow_low $slow_high $fast_low $fast_high $distance]
        } elseif {min($slow_low, $fast_low) < -35.0} {
            set best {}
            for {set n 0} {$n <= 3} {incr n} {
                set cost [expr {max(abs($slow_low + 18.0 * $n), abs($slow_high + 18.0 * $n), \
                                    abs($fast_low + 11.0 * $n), abs($fast_high + 11.0 * $n))}]
                if {![llength $best] || $cost < [lindex $best 1]} {
                    set best [list $n $cost]
                }
            }
            set count [lindex $best 0]
            lassign [place_of $input] lx ly
            set load $input
            for {set stage 0} {$stage < $count} {incr stage} {
                insert_buffer -buffer_cell $trim_cell -load_pins $load -location [list $lx $ly] \
                    -buffer_name port_delay -net_name port_delay_net
                set load [inserted_input $load]
                incr delays
            }
            utl::info FLW 936 [format "%s: %d port registers at %+.1f to %+.1f ps slow, %+.1f to %+.1f ps fast; %d delay buffers ahead of it" \
                $driver [llength $pins] $slow_low $slow_high $fast_low $fast_high $count]
        }
    }
    utl::info FLW 937 "[dict size $port_registers] port registers besides the crossing bus stages and the stream input's gated registers, under [dict size $groups] clock drivers: $mids buffers midway, $delays delay buffers"
}

# ----------------------------------------------------------------------------
# Clock nets over the slew target at TT
# ----------------------------------------------------------------------------

# A net with one load is a buffer driving an SRAM's or a tile's clock pin:
# the tile pins now have a buffer beside them, and an SRAM's buffer moves
# beside the SRAM's pin (another stage there would make the SRAM later,
# where its inputs' hold binds at FF; runs/top_closure.rst section 9). A
# net whose loads lie within 40 um of each other gets its buffer moved to
# their centre. A wider leaf is split in two along its longer side, and
# each half that lies more than 20 um from the buffer gets a buffer of its
# own at its centre.
set file [open $::env(CLOCK_SLEW_LIST)]
set over [read $file]
close $file
set moved 0
set split 0
set block [ord::get_db_block]
dict for {name slew} $over {
    set net [get_nets $name]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        utl::error FLW 963 "clock net $name has [llength $driver] drivers"
    }
    lassign [place_of $driver] dx dy
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [place_of $load] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $loads] == 1} {
        set master [get_property [$loads instance] ref_name]
        if {$master eq "proj_tile"} {
            # Net from before the tile's delay buffers: the pin's net now
            # starts at a buffer beside it
            continue
        }
        if {[dict exists $trimmed $name]} continue
        set inst [sta::sta_to_db_inst [$loads instance]]
        set box [[$inst findITerm [get_property $loads lib_pin_name]] getBBox]
        set macro [$inst getBBox]
        if {[$box xCenter] - [$macro xMin] < [$macro xMax] - [$box xCenter]} {
            set x [expr {[$macro xMin] - 2 * $::scale}]
        } else {
            set x [expr {[$macro xMax] + 2 * $::scale}]
        }
        set buffer [sta::sta_to_db_inst [$driver instance]]
        $buffer setLocation $x [$box yCenter]
        $buffer setPlacementStatus PLACED
        incr moved
        utl::info FLW 964 [format "%s (%.1f ps at TT): %s moved beside %s" $name $slew \
            [get_full_name [$driver instance]] [get_full_name $loads]]
        continue
    }
    set sx [lsort -real $xs]
    set sy [lsort -real $ys]
    set width  [expr {[lindex $sx end] - [lindex $sx 0]}]
    set height [expr {[lindex $sy end] - [lindex $sy 0]}]
    if {$width + $height <= 40.0} {
        set cx [expr {([lindex $sx 0] + [lindex $sx end]) / 2.0}]
        set cy [expr {([lindex $sy 0] + [lindex $sy end]) / 2.0}]
        set buffer [sta::sta_to_db_inst [$driver instance]]
        $buffer setLocation [expr {round($cx * $::scale)}] [expr {round($cy * $::scale)}]
        $buffer setPlacementStatus PLACED
        incr moved
        utl::info FLW 964 [format "%s (%.1f ps at TT): %s moved %.1f um to its %d loads" $name $slew \
            [get_full_name [$driver instance]] [expr {abs($cx - $dx) + abs($cy - $dy)}] [llength $loads]]
        continue
    }
    # Halves along the longer side
    set axis [expr {$width >= $height ? 0 : 1}]
    set order {}
    foreach load $loads {
        lappend order [list [lindex [place_of $load] $axis] $load]
    }
    set order [lsort -real -index 0 $order]
    set middle [expr {[llength $order] / 2}]
    set halves [list [lrange $order 0 [expr {$middle - 1}]] [lrange $order $middle end]]
    set far {}
    foreach half $halves {
        set pins {}
        set tx 0.0
        set ty 0.0
        foreach entry $half {
            set pin [lindex $entry 1]
            lappend pins $pin
            lassign [place_of $pin] x y
            set tx [expr {$tx + $x}]
            set ty [expr {$ty + $y}]
        }
        set cx [expr {$tx / [llength $pins]}]
        set cy [expr {$ty / [llength $pins]}]
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        lappend far [list $distance $pins $cx $cy]
    }
    set far [lsort -real -index 0 -decreasing $far]
    set inserted 0
    foreach entry $far {
        lassign $entry distance pins cx cy
        if {$distance <= 20.0 && $inserted} continue
        insert_buffer -buffer_cell $trim_cell -load_pins $pins -location [list $cx $cy] \
            -buffer_name clock_split -net_name clock_split_net
        incr inserted
    }
    incr split
    utl::info FLW 965 [format "%s (%.1f ps at TT): %d loads over %.1f x %.1f um, %d buffers at its halves" \
        $name $slew [llength $loads] $width $height $inserted]
}
utl::info FLW 966 "[dict size $over] clock nets over the TT target: $moved buffers moved, $split nets split"

# The timer drops the extraction of every net whose pins changed, so the
# figures below hold those nets without wire until they are routed
sta::worst_slack_cmd max
set ::register_mean [register_mean]
lassign [stage_offsets $stage_pins] slow fast
utl::info FLW 967 [format "after the edits, changed nets without wire: register mean %.1f ps slow, %.1f ps fast; crossing bus stages %+.1f, %+.1f ps" \
    [dict get $::register_mean slow] [dict get $::register_mean fast] $slow $fast]
foreach tile [lsort -dictionary $tiles] {
    set offsets {}
    foreach corner $::corners {
        lappend offsets [expr {[latency [get_pins $tile/clk] $corner] + [dict get $insertion $corner] - [dict get $::register_mean $corner]}]
    }
    utl::info FLW 968 [format "after the edits, changed nets without wire: %s at %+.1f ps slow, %+.1f ps fast" $tile {*}$offsets]
}
read_sdc $::env(PROJECT_ROOT)/flow/proj_cluster/flow.sdc
set_propagated_clock [all_clocks]

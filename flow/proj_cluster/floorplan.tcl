# ============================================================================
# floorplan.tcl : cluster bands, tiles, bank columns, keep-outs and pins
# ============================================================================

# The die follows from the tiles found in the netlist and the band heights
# below, so the config's DIE_AREA only starts the floorplan. Macros are found
# by master and hierarchy name, tiles by index and SRAMs by bank number. A
# ratio pair holds banks 2p (even) and 2p + 1 (odd), which land in adjacent
# columns.

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

set tiles {}
set rams  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "proj_tile" && [regexp {gen_tile\\?\[(\d+)\\?\]} $name -> index]} {
        dict set tiles $index $inst
    } elseif {$master eq "fakeram_256x64" && [regexp {gen_bank\\?\[(\d+)\\?\]\.u_image_bank} $name -> bank]} {
        dict set rams image $bank $inst
    } elseif {$master eq "fakeram_256x128" && [regexp {gen_bank\\?\[(\d+)\\?\]\.u_ratio_bank} $name -> bank]} {
        dict set rams ratio $bank $inst
    } elseif {$master eq "fakeram_256x128" && [regexp {gen_ratio\\?\[(\d+)\\?\]\.u_ratio_pair\.u_(even|odd)} $name -> pair parity]} {
        dict set rams ratio [expr {2 * $pair + ($parity eq "odd")}] $inst
    }
}

set tile_count [dict size $tiles]
if {$tile_count == 0 || ![dict exists $rams image] || ![dict exists $rams ratio] ||
    [dict size [dict get $rams image]] != 16 || [dict size [dict get $rams ratio]] != 16} {
    utl::error FLW 930 "expected tiles and 16 image and 16 ratio SRAMs, found $tile_count tiles"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width  [expr {[$tile_master getWidth] / double($scale)}]
set tile_height [expr {[$tile_master getHeight] / double($scale)}]
set per_row     [expr {($tile_count + 1) / 2}]

# Snap a length in um up to a multiple of a step
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ----------------------------------------------------------------------------
# Outline and bands
# ----------------------------------------------------------------------------

# Bands from south to north. The side margins hold the outer tiles' scan
# pins and carry no cells, like the channels between tiles. The north strip
# is one row short of twice the plan's height: at 12.15 um, the crossing bus
# and the north row's event and configuration words overflowed 2,105 of its
# gcells and spilled over the north tiles, where only M6 runs west to east,
# and at 24.3 um the die of 102.161 um tiles came to 210,031 um2, over its
# 210,000 um2 ceiling.
set channel      10.0
set side         5.0
set south_strip  14.04
set bank_band    170.1
set north_strip  24.03

set die_width  [snap_up [expr {$per_row * $tile_width + ($per_row - 1) * $channel + 2 * $side}] $site_width]
set die_height [snap_up [expr {$south_strip + 2 * $tile_height + $bank_band + $north_strip}] $row_height]

set south_row  $south_strip
set band_south [snap_up [expr {$south_row + $tile_height}] $row_height]
set band_north [expr {$band_south + $bank_band}]
set north_row  $band_north
set north_edge [expr {$north_row + $tile_height}]

# The core stops one rail pair short of the north and south edges, where
# pdngen drops the rails' vias (PDN-0195) and leaves the edge rows' taps open
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0.54 $die_width [expr {$die_height - 0.54}]] -site asap7sc7p5t
source $::env(MAKE_TRACKS)
utl::info FLW 931 [format "cluster die %.3f x %.3f um, %d tiles of %.3f x %.3f um" \
    $die_width $die_height $tile_count $tile_width $tile_height]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# North row in R0 and south row in MX, so that both crossbar edges face the
# bank band. Tile t sits in column t modulo the row length, west to east.
# place_macro moves each tile onto the M5 track grid, which can widen a
# channel past its 10 um, so each tile starts a channel east of its placed
# neighbour and steps west by a track until the channel holds.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] track_origin track_count track_step
set track_pitch [expr {$track_step / double($scale)}]

set tile_x {}
dict for {index inst} $tiles {
    set column [expr {$index % $per_row}]
    if {$index < $per_row} {
        set y $north_row
        set orientation R0
    } else {
        set y $south_row
        set orientation MX
    }
    set x [expr {$column == 0 ? $side : $previous_east + $channel}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    while {$column > 0 && [[$inst getBBox] xMin] / double($scale) - $previous_east > $channel + 1e-6} {
        set x [expr {$x - $track_pitch}]
        $inst setPlacementStatus NONE
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    }
    set previous_east [expr {[[$inst getBBox] xMax] / double($scale)}]
    dict set tile_x $column [expr {[[$inst getBBox] xMin] / double($scale)}]
}

# place_macro puts each tile on the M5 track grid, so the rows' edges are
# read back from the placed tiles
set north_box  [[dict get $tiles 0] getBBox]
set south_box  [[dict get $tiles $per_row] getBBox]
set north_row  [expr {[$north_box yMin] / double($scale)}]
set north_edge [expr {[$north_box yMax] / double($scale)}]
set south_row  [expr {[$south_box yMin] / double($scale)}]
set south_edge [expr {[$south_box yMax] / double($scale)}]

# Channels and side margins in both tile rows
foreach {low high} [list $south_row $south_edge $north_row $north_edge] {
    create_blockage -region [list 0 $low $side $high]
    create_blockage -region [list [expr {$die_width - $side}] $low $die_width $high]
    for {set column 1} {$column < $per_row} {incr column} {
        set east [dict get $tile_x $column]
        create_blockage -region [list [expr {$east - $channel}] $low $east $high]
    }
}

# ----------------------------------------------------------------------------
# Bank columns
# ----------------------------------------------------------------------------

# Sixteen columns of equal width across the band. Each column's SRAMs sit at
# its east end with their pins, on the west edge, facing the column's own
# logic. The ratio SRAM is on the south, the image SRAM above it, and the
# crossbar strips take the rest of the band's height.
set column_width [expr {$die_width / 16.0}]
set ratio_height [expr {[[[dict get $rams ratio 0] getMaster] getHeight] / double($scale)}]
set image_height [expr {[[[dict get $rams image 0] getMaster] getHeight] / double($scale)}]
set ram_width    [expr {[[[dict get $rams ratio 0] getMaster] getWidth] / double($scale)}]
set ram_gap      4.05
set strip        [snap_up [expr {($bank_band - $ratio_height - $ram_gap - $image_height) / 2}] $row_height]
set ratio_y      [expr {$band_south + $strip}]
set image_y      [snap_up [expr {$ratio_y + $ratio_height + $ram_gap}] $row_height]

# A 4 um strip west of each SRAM's halo stays free for hold buffers on its
# inputs. It is a hard blockage, since the detailed placer treats a partial
# one as closed and then finds the rows' end caps out of their rows
# (DPL-0033), and hold repair must delete it first. It ends just short of
# the end cap at the halo.
set buffer_room 4.0
for {set bank 0} {$bank < 16} {incr bank} {
    set x [snap_up [expr {($bank + 1) * $column_width - $ram_width - 2.0}] $site_width]
    place_macro -macro_name [[dict get $rams ratio $bank] getName] -location [list $x $ratio_y] -orientation R0
    place_macro -macro_name [[dict get $rams image $bank] getName] -location [list $x $image_y] -orientation R0
    create_blockage -region [list [expr {$x - 2.2 - $buffer_room}] $ratio_y [expr {$x - 2.2}] [expr {$image_y + $image_height}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins go at the given x or y, in order, at least $pitch um apart. M5 to M7
# take rectangles only, so a pin is as wide as a minimum wire and long
# enough for the layer's minimum area. A wider pin and the wire onto it form
# a T, which the router cannot clear (Rect Only).
proc place_at {edge layer pitch placements} {
    set size [dict get {M5 {0.024 0.084} M6 {0.072 0.032} M7 {0.032 0.072}} $layer]
    set previous -1e9
    set pins {}
    set alongs {}
    foreach entry [lsort -real -index 1 $placements] {
        lassign $entry pin along
        set along [expr {max($along, $previous + $pitch)}]
        set previous $along
        lappend pins $pin
        lappend alongs $along
    }

    # A group pushed past the edge's end is pushed back from it. The tile
    # chains' pins of the end columns stand in side margins of about 5 um.
    set limit [expr {($edge in {north south} ? $::die_width : $::die_height) - $pitch}]
    for {set index [expr {[llength $alongs] - 1}]} {$index >= 0} {incr index -1} {
        set along [expr {min([lindex $alongs $index], $limit)}]
        lset alongs $index $along
        set limit [expr {$along - $pitch}]
    }

    foreach pin $pins along $alongs {
        switch $edge {
            north { set location [list $along $::die_height] }
            south { set location [list $along 0] }
            west  { set location [list 0 $along] }
            east  { set location [list $::die_width $along] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

# Pins of a bus spread evenly from $from to $to
proc spread {pattern from to} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_name $port]
    }
    if {![llength $names]} {
        utl::error FLW 933 "no port matches $pattern"
    }
    set names [lsort -dictionary $names]
    set step [expr {($to - $from) / double([llength $names])}]
    set placements {}
    set index 0
    foreach name $names {
        lappend placements [list $name [expr {$from + ($index + 0.5) * $step}]]
        incr index
    }
    return $placements
}
set ::die_width  $die_width
set ::die_height $die_height

# Crossing bus on M6 beside the north tile row, in on the west, out on the east
place_at west M6 0.128 [spread xbus_in* $north_row $north_edge]
place_at east M6 0.128 [spread xbus_out* $north_row $north_edge]

# Streams on the south edge on M5, the input west of the middle and the
# output east of it, with clock, reset and scan enable at the middle
set middle [expr {$die_width / 2.0}]

# The output's pins stand 0.384 um apart, centred on the channel east of
# the middle tile column, below the unload, with its handshake at their
# west end. Spread to 0.85 of the width, m_axis_tready lay 270 um from the
# unload's registers and missed setup by 69.5 ps at global routing
# (runs/top_closure.rst section 13.3).
set output_pitch  0.384
set output_centre [expr {[dict get $tile_x [expr {$per_row / 2 + 1}]] - $channel / 2.0}]
set output_west   [expr {$output_centre - [llength [get_ports m_axis_*]] * $output_pitch / 2.0}]
set output_data   [expr {$output_west + 3 * $output_pitch}]
set output_east   [expr {$output_centre + [llength [get_ports m_axis_*]] * $output_pitch / 2.0}]
place_at south M5 0.192 [concat \
    [spread {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready} [expr {0.15 * $die_width}] [expr {$middle - 4.0}]] \
    [spread {clk rst_n scan_en} [expr {$middle - 1.5}] [expr {$middle + 1.5}]] \
    [spread {m_axis_tlast m_axis_tready m_axis_tvalid} $output_west $output_data] \
    [spread m_axis_tdata* $output_data $output_east]]

# Scan on M7. Tile chains enter in the channel west of their tile and leave in
# the channel east of it, on the edge nearest the tile's row: from the south
# edge, a north tile's scan input missed the functional clock by 159.5 ps
# across the bank band. The top's chains spread evenly across the south edge.
set chains_per_tile 0
foreach mterm [$tile_master getMTerms] {
    if {[string match scan_in* [$mterm getName]]} {
        incr chains_per_tile
    }
}
set tile_chains [expr {$tile_count * $chains_per_tile}]
set top_chains  [expr {[llength [get_ports scan_in*]] - $tile_chains}]
set placements {}
set north_placements {}
dict for {index inst} $tiles {
    set x [dict get $tile_x [expr {$index % $per_row}]]
    for {set chain 0} {$chain < $chains_per_tile} {incr chain} {
        set bit [expr {$index * $chains_per_tile + $chain}]
        set pair [list [list "scan_in\[$bit\]"  [expr {$x - $side / 2}]] \
                       [list "scan_out\[$bit\]" [expr {$x + $tile_width + $side / 2}]]]
        if {$index < $per_row} {
            lappend north_placements {*}$pair
        } else {
            lappend placements {*}$pair
        }
    }
}
for {set chain 0} {$chain < $top_chains} {incr chain} {
    set bit [expr {$tile_chains + $chain}]
    set x [expr {($chain + 0.5) * $die_width / $top_chains}]
    lappend placements [list "scan_in\[$bit\]"  $x]
    lappend placements [list "scan_out\[$bit\]" [expr {$x + 0.5}]]
}
place_at south M7 0.256 $placements
place_at north M7 0.256 $north_placements

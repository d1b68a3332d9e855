# ============================================================================
# floorplan.tcl : tile outline check and pins by edge
# ============================================================================

# The core comes from CORE_UTILIZATION on the scan netlist. Pins go on M5 on
# the north and south edges and on M4 on the west and east edges, each group
# spread evenly over its span and kept in bus order.

set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
set ::width  [expr {[$die dx] / double($scale)}]
set ::height [expr {[$die dy] / double($scale)}]
set width  $::width
set height $::height
utl::info FLW 910 [format "tile die %.3f x %.3f um" $width $height]

if {$width < $height} {
    utl::error FLW 911 "the tile's long edge must run west to east"
}

# $pins spread from $from to $to um along an edge, one track apart at least
proc place_edge {pins edge from to} {
    set width  $::width
    set height $::height
    set layer [expr {$edge in {north south} ? "M5" : "M4"}]

    # M4 and M5 take rectangles only, so a pin is as wide as a minimum wire
    # (24 nm). A wider pin and the wire onto it form a T, which the router
    # cannot clear (Rect Only on every port). The length meets the layers'
    # minimum area of 0.002 um2.
    set size [expr {$edge in {north south} ? {0.024 0.084} : {0.084 0.024}}]
    set count [llength $pins]
    set step  [expr {($to - $from) / double($count)}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            north { set location [list $along $height] }
            south { set location [list $along 0] }
            west  { set location [list 0 $along] }
            east  { set location [list $width $along] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Bus bits of the given ports, in order
proc bits {args} {
    set found {}
    foreach pattern $args {
        set ports {}
        foreach port [get_ports $pattern] {
            lappend ports [get_name $port]
        }
        if {![llength $ports]} {
            utl::error FLW 912 "no port matches $pattern"
        }
        lappend found {*}[lsort -dictionary $ports]
    }
    return $found
}

# ----------------------------------------------------------------------------
# Event edge, north
# ----------------------------------------------------------------------------

# The event beat sits in the middle, with configuration to the west and the
# credit and busy flags to the east.
set margin 2.0
place_edge [bits cfg_valid cfg_addr* cfg_data*] north $margin [expr {0.3 * $width}]
place_edge [bits evt_valid evt_data*]           north [expr {0.3 * $width}] [expr {0.9 * $width}]
place_edge [bits evt_credit tile_busy]          north [expr {0.9 * $width}] [expr {$width - $margin}]

# ----------------------------------------------------------------------------
# Crossbar edge, south
# ----------------------------------------------------------------------------

# Requests leave from the west half and returns enter on the east half. The
# clock, reset and scan enable sit between them at the middle of the edge,
# which faces the top's bank band and its clock and reset trunks in both rows.
set middle [expr {$width / 2.0}]
place_edge [bits req_valid req_write req_bank* req_addr* req_lane* req_data* req_tag] south $margin [expr {$middle - 3.0}]
place_edge [bits clk rst_n scan_en]                                              south [expr {$middle - 1.0}] [expr {$middle + 1.0}]
place_edge [bits req_credit* ret_valid ret_tag ret_voxel* ret_weight*]           south [expr {$middle + 3.0}] [expr {$width - $margin}]

# ----------------------------------------------------------------------------
# Scan, west and east
# ----------------------------------------------------------------------------

# Chain i runs west to east through the i-th band of flops from the south, so
# its input and output sit at the band's middle on opposite edges.
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [expr {$height / $chains}]
    set low  [expr {$chain * $band}]
    place_edge [list "scan_in\[$chain\]"]  west $low [expr {$low + $band}]
    place_edge [list "scan_out\[$chain\]"] east $low [expr {$low + $band}]
}

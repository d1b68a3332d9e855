# ============================================================================
# clock_common.tcl : clock tree procedures of the top's clock steps
# ============================================================================

# Latency in ps of a pin's rising edge, on timing brought up to date by the
# caller. With both corners loaded, the late arrival is the slow corner's and
# the early one the fast corner's.
proc latency {pin corner} {
    set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
    set time [get_property $pin $property]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        utl::error FLW 954 "[get_full_name $pin] has no clock arrival"
    }
    return $time
}

# Mean of the top's registers at both corners. The crossing bus stages are
# off the tree until their spine is built, and their open clock pins read
# as 0 ps, which drew the mean 20 ps early in a trial, so only registers
# with a clock net count.
proc register_mean {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match DFF* $master] && ![string match SDF* $master]} continue
        if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
        lappend pins [get_pins [$inst getName]/CLK]
    }
    foreach corner $::corners {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [latency $pin $corner]}]
        }
        dict set mean $corner [expr {$total / [llength $pins]}]
    }
    return $mean
}

# The tile's insertion delay, the max_clock_tree_path arc of its timing view
proc insertion {view} {
    set file [open $view]
    set text [read $file]
    close $file
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]
        || $delay < 100.0 || $delay > 600.0} {
        utl::error FLW 955 "$view has no clock tree path between 100 and 600 ps"
    }
    return $delay
}

# The tile's mean insertion at a corner, from the file that the project's
# clock skew check of the routed tile writes (corner, mean, earliest,
# latest, registers, database)
proc measured_insertion {path corner} {
    if {![file readable $path]} {
        utl::error FLW 934 "the tile's insertion $path is missing"
    }
    set file [open $path]
    lassign [read $file] file_corner mean
    close $file
    if {$file_corner ne $corner || ![string is double -strict $mean] || $mean < 100.0 || $mean > 600.0} {
        utl::error FLW 934 "$path holds no insertion between 100 and 600 ps at $corner"
    }
    return $mean
}

# Input pin of the buffer that insert_buffer put ahead of a load, whose
# name carries a number that the tool appends
proc inserted_input {load} {
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    return [get_pins [get_full_name [$driver instance]]/A]
}

# Registers clocked from a net through buffers only
proc gated_registers {net} {
    set found {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_property [$load instance] ref_name]
        if {[string match BUF* $cell]} {
            set output [get_pins -of_objects [$load instance] -filter "direction == output"]
            set next [get_nets -quiet -of_objects $output]
            if {$next ne "" && $next ne "NULL"} {
                lappend found {*}[gated_registers $next]
            }
        } elseif {[string match DFF* $cell] || [string match SDF* $cell]} {
            lappend found $load
        }
    }
    return $found
}

# ============================================================================
# ir_split.tcl : tile and top static IR drop added per rail
# ============================================================================

# Run in tclsh with the sign-off folders of the tile and the top as
# arguments. Each level's ir check holds it to its own share (0.5% and 2.5%).
# Their drops add, since the tile's supply pins sit at the top's drop, so
# the sum on each rail must stay within the 3% limit.

package require json

set limit 3.0
if {[llength $argv] != 2} {
    puts "FAIL ir_split: usage: tclsh ir_split.tcl TILE_RUN TOP_RUN"
    exit 1
}

# Drop in percent of the supply by rail, from one level's report.json
proc drops {folder level} {
    set file $folder/report.json
    if {![file readable $file]} {
        error "$level: no sign-off report at $file"
    }
    set stream [open $file]
    set run [json::json2dict [read $stream]]
    close $stream
    if {[dict get $run name] ne $level} {
        error "$level: $file is the report of [dict get $run name]"
    }
    if {![dict exists $run checks ir]} {
        error "$level: the run in $folder did not include the ir check"
    }
    set found {}
    foreach item [dict get $run checks ir items] {
        set name [dict get $item name]
        if {![regexp {^drop/(.+)$} $name -> rail]} continue
        if {[dict get $item status] eq "error" || ![regexp {^([-+0-9.eE]+) %} [dict get $item text] -> percent]} {
            error "$level: $name was not measured ([dict get $item text])"
        }
        dict set found $rail $percent
    }
    if {![dict size $found]} {
        error "$level: the ir check in $folder measured no rail"
    }
    return $found
}

if {[catch {
    set tile [drops [lindex $argv 0] proj_tile]
    set top  [drops [lindex $argv 1] proj_cluster]
} message]} {
    puts "FAIL ir_split: $message"
    exit 1
}

set failures {}
set worst 0.0
puts [format "%-6s %9s %9s %9s %9s" rail "tile %" "top %" "sum %" "limit %"]
foreach rail [lsort -unique [concat [dict keys $tile] [dict keys $top]]] {
    if {![dict exists $tile $rail] || ![dict exists $top $rail]} {
        lappend failures "$rail is measured at one level only"
        continue
    }
    set sum [expr {[dict get $tile $rail] + [dict get $top $rail]}]
    set worst [expr {max($worst, $sum)}]
    puts [format "%-6s %9.3f %9.3f %9.3f %9.1f" $rail [dict get $tile $rail] [dict get $top $rail] $sum $limit]
    if {$sum > $limit} {
        lappend failures [format "%s drops %.3f%% in all, over %.1f%%" $rail $sum $limit]
    }
}

if {[llength $failures]} {
    puts "FAIL ir_split: [join $failures {; }]"
    exit 1
}
puts [format "PASS ir_split: at most %.3f%% on any rail, tile and top added (at most %.1f%%)" $worst $limit]

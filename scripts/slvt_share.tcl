# ============================================================================
# slvt_share.tcl : share of SLVT cells in one level
# ============================================================================

# LEVEL and DATABASE come from the environment. Every standard cell with a
# logic function counts, clock and repair buffers and tie cells included.
# Fill, decap, tap and end-cap cells, SRAMs and tiles do not.

set level    $::env(LEVEL)
set database $::env(DATABASE)
set limit    28.0
read_db $database

set counts {}
set areas  {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU CORE_ANTENNACELL}} continue
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
        puts "FAIL slvt_share $level: [$master getName] of [$inst getName] has no Vt flavour in its name"
        exit 1
    }
    dict incr counts $flavour
    dict incr areas $flavour [expr {[$master getWidth] * [$master getHeight]}]
}

set total [tcl::mathop::+ 0 {*}[dict values $counts]]
if {!$total} {
    puts "FAIL slvt_share $level: no standard cell in [file tail $database]"
    exit 1
}
set total_area [tcl::mathop::+ {*}[dict values $areas]]

puts [format "%-8s %8s %8s %8s" flavour cells "cells %" "area %"]
foreach flavour {L R SL SRAM} {
    if {![dict exists $counts $flavour]} continue
    puts [format "%-8s %8d %8.1f %8.1f" ${flavour}VT [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $total}] [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}

set slvt  [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
set summary [format "%.1f%% SLVT, %d of %d cells in %s (at most %.0f%%)" $share $slvt $total [file tail $database] $limit]
if {$share > $limit} {
    puts "FAIL slvt_share $level: $summary"
    exit 1
}
puts "PASS slvt_share $level: $summary"

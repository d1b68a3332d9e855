# ============================================================================
# unit_slack.tcl : worst setup slack of every pipeline stage and unit
# ============================================================================

# Without a SPEF the parasitics are estimated from placement on an ideal
# clock, or from the global routes on the built tree with
# ESTIMATE=global_routing.

set level    $::env(LEVEL)
set database $::env(DATABASE)
set table    $::env(TABLE)
set corner   slow

set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) ne "" ? $::env(ESTIMATE) : "placement"}]

if {$level ni {proj_tile proj_cluster}} {
    puts "FAIL unit_slack: no stages are listed for level $level"
    exit 1
}
if {![file readable $database]} {
    puts "FAIL unit_slack: database $database is missing"
    exit 1
}
if {$spef ne "" && ![file readable $spef]} {
    puts "FAIL unit_slack: SPEF $spef is missing"
    exit 1
}
if {$spef eq "" && $estimate ni {placement global_routing}} {
    puts "FAIL unit_slack: ESTIMATE $estimate is neither placement nor global_routing"
    exit 1
}

source $::env(PROJECT_ROOT)/flow/$level/setup.tcl

# Parasitics come ahead of the constraints, which measure the tree's mean
# arrival for the port budgets, and again after them for the output loads
set sdc $::env(PROJECT_ROOT)/constraints/$level.func.sdc
if {$spef ne ""} {
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    set parasitics "``[file tail $spef]`` and a propagated clock"
} elseif {$estimate eq "global_routing"} {
    estimate_parasitics -global_routing
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    set parasitics "global routing estimates and a propagated clock"
} else {
    read_sdc $sdc
    estimate_parasitics -placement
    set parasitics "placement estimates and an ideal clock"
}

# ----------------------------------------------------------------------------
# Rows by register name
# ----------------------------------------------------------------------------

# Each row is a module, a stage and the globs of its registers, matched
# against the flat name with every generate and bit index removed. A prefix
# is joined to each glob. Every register must fall in exactly one row.
set rows(proj_tile) {
    proj_tile         {input registers}  {}                     {reset_n event_* config_* credit_return return_*}
    tile_config       registers          u_config               {*}
    tile_event_buffer entries            u_event_buffer         {*}
    tile_scheduler    contexts           u_scheduler            {*}
    tile_setup        sequencer          u_setup                {step ratio_count op_* ratio_hold ratio_issue ratio_first select_*}
    tile_multiplier   operands           u_setup.u_multiplier   {multiplicand digit_*}
    tile_multiplier   {partial products} u_setup.u_multiplier   {partial_*}
    tile_multiplier   halves             u_setup.u_multiplier   {low_* high_*}
    tile_multiplier   product            u_setup.u_multiplier   {product}
    tile_setup        {result tags}      u_setup                {tag_*}
    tile_setup        {axis setup}       u_setup                {local_start mantissa origin lead size longest length reciprocal distance zero_axis}
    tile_setup        {product scaling}  u_setup                {post_*}
    tile_setup        {first voxel}      u_setup                {voxel_*}
    tile_setup        {line result}      u_setup                {line_*}
    tile_setup        {ratio job}        u_setup                {ratio_mantissa ratio_lead ratio_reciprocal ratio_weight ratio_skip ratio_value ratio_shift ratio_done_valid}
    tile_stepper      {pass control}     u_stepper              {state start_* pool*}
    tile_stepper      {line state}       u_stepper              {time_* index_* at_limit step_* exit_time negative pass_*}
    tile_stepper      boundary           u_stepper              {boundary_*}
    tile_weight       tof_s1             u_weight               {tof_s1_*}
    tile_weight       tof_s2             u_weight               {tof_s2_*}
    tile_weight       tof_s3             u_weight               {tof_s3_*}
    tile_weight       tof_s4             u_weight               {tof_s4_*}
    tile_weight       tof_s5             u_weight               {tof_s5_*}
    tile_weight       tof_s6             u_weight               {tof_s6_*}
    tile_weight       tof_s7             u_weight               {tof_s7_*}
    tile_weight       tof_s8             u_weight               {tof_s8_*}
    tile_weight       tof_s9             u_weight               {tof_s9_*}
    tile_weight       tof_s10            u_weight               {tof_s10_*}
    tile_request_port FIFO               u_request_port         {g_entry.entry write_pointer read_pointer count filled}
    tile_request_port credits            u_request_port         {read_credit update_credit}
    tile_request_port {port registers}   u_request_port         {req_*}
    tile_forward_sum  fsum_s1            u_forward_sum          {fsum_s1_*}
    tile_forward_sum  accumulators       u_forward_sum          {sum_* outstanding_* finished_*}
    proj_tile         {output registers} {}                     {evt_credit tile_busy}
}

# The tiles are macros here, timed through their Liberty view
set rows(proj_cluster) {
    cluster_reset       tree                 {}                           {u_reset.*}
    cluster_stream_in   {input port}         {}                           {u_stream_in.*}
    cluster_control     {decode and barrier} {}                           {u_control.*}
    cluster_dispatch    dispatch             {}                           {u_dispatch.*}
    cluster_delivery    {event delivery}     {}                           {u_north_delivery.* u_south_delivery.*}
    cluster_load        load                 {}                           {u_load.*}
    cluster_clear       clear                {}                           {u_clear.*}
    cluster_ingress     {port register}      gen_tile.u_ingress           {arrival write bank address lane data tag}
    cluster_offer_queue storage              gen_tile.u_ingress.u_*_queue {gen_entry.* head tail count}
    cluster_offer_queue offer                gen_tile.u_ingress.u_*_queue {offer offer_valid offer_target offer_payload}
    cluster_offer_queue held                 gen_tile.u_ingress.u_*_queue {held_valid held_target offer_data}
    cluster_offer_queue late                 gen_tile.u_ingress.u_*_queue {late_*}
    cluster_ingress     {read weight delay}  gen_tile.u_ingress           {granted_info pending_info fetch_info}
    cluster_ingress     {credit return}      gen_tile.u_ingress           {tile_req_credit}
    cluster_image_bank  grant                gen_bank.u_image_bank        {u_arbiter.mask grant}
    cluster_image_bank  {SRAM stage}         gen_bank.u_image_bank        {sram_* pending_*}
    cluster_image_bank  fetch                gen_bank.u_image_bank        {fetch_*}
    cluster_image_bank  word                 gen_bank.u_image_bank        {word word_*}
    cluster_ratio_pair  grant                gen_ratio.u_ratio_pair       {even_* odd_* u_even_arbiter.mask u_odd_arbiter.mask}
    cluster_ratio_bank  {input queue}        gen_ratio.u_ratio_pair.u_*   {gen_entry.entry write_entry read_entry queued slot}
    cluster_ratio_bank  {SRAM stage}         gen_ratio.u_ratio_pair.u_*   {sram_* pending_* written}
    cluster_ratio_bank  fetch                gen_ratio.u_ratio_pair.u_*   {fetch_* forward gen_lane.lane_read}
    cluster_ratio_bank  {add controls}       gen_ratio.u_ratio_pair.u_*   {lane_add word_update written_update word_address word_value}
    cluster_ratio_bank  operand              gen_ratio.u_ratio_pair.u_*   {operand}
    cluster_ratio_bank  {word register}      gen_ratio.u_ratio_pair.u_*   {gen_lane.lane_word}
    cluster_ratio_bank  {unload select}      gen_ratio.u_ratio_pair.u_*   {unload_select}
    cluster_return_port {port register}      gen_tile.u_return_port       {*}
    cluster_outstanding count                u_outstanding                {*}
    cluster_unload      {read issue}         u_unload                     {running issued ahead read_* fetch_stage word_stage landed done}
    cluster_unload      gather               u_unload                     {gather*}
    cluster_unload      output               u_unload                     {m_axis_* skid* beat*}
    cluster_xbus        first                u_xbus                       {first}
    cluster_xbus        second               u_xbus                       {bus_out}
}

# Other endpoint kinds and timed macro masters
set others(proj_tile)    {{output ports} {clock-gate enables}}
set others(proj_cluster) {{output ports} {clock-gate enables} {image SRAM inputs} {ratio SRAM inputs} {tile inputs}}
set macro_inputs {fakeram_256x64 {image SRAM inputs} fakeram_256x128 {ratio SRAM inputs} proj_tile {tile inputs}}

# Names without cell suffix and escapes
proc plain_name {name} {
    regsub -all {\\} $name {} name
    regsub {\$.*$} $name {} name
    return $name
}

proc group_name {name} {
    regsub {\[[0-9]+\]$} [plain_name $name] {} name
    return $name
}

proc bare_name {name} {
    regsub -all {\[[0-9]+\]} [plain_name $name] {} name
    return $name
}

set row_count [expr {[llength $rows($level)] / 4}]
for {set row 0} {$row < $row_count} {incr row} {
    lassign [lrange $rows($level) [expr {4 * $row}] [expr {4 * $row + 3}]] module stage prefix leaves
    set label($row) [list $module $stage]
    set globs($row) {}
    foreach leaf $leaves {
        lappend globs($row) [expr {$prefix eq "" ? $leaf : "$prefix.$leaf"}]
    }
    set registers($row) 0
    set timed($row) 0
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set failures {}
set glob_hits {}
set row_of {}
set unmatched {}
set doubled {}
set register_count 0
set register_pins {}
set stray_pins {}

proc is_macro {instance} {
    return [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
}

# Data input of each register, then its row
set data_pins {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"} {
        dict set data_pins [get_full_name [$pin instance]] $pin
    }
}

foreach instance [all_registers -cells] {
    if {[is_macro $instance]} continue
    incr register_count
    set bare [bare_name [get_full_name $instance]]
    if {![dict exists $row_of $bare]} {
        set found {}
        for {set row 0} {$row < $row_count} {incr row} {
            foreach glob $globs($row) {
                if {[string match $glob $bare]} {
                    dict set glob_hits $glob 1
                    if {$row ni $found} {
                        lappend found $row
                    }
                }
            }
        }
        dict set row_of $bare $found
    }
    set found [dict get $row_of $bare]
    set full [get_full_name $instance]
    if {[llength $found] != 1} {
        if {[llength $found]} {
            dict set doubled $bare [lmap row $found {lindex $label($row) 1}]
        } else {
            dict incr unmatched $bare
        }
        if {[dict exists $data_pins $full]} {
            dict set stray_pins [get_full_name [dict get $data_pins $full]] 1
        }
        continue
    }
    if {![dict exists $data_pins $full]} {
        lappend failures "[plain_name $full] ([get_property $instance ref_name]) has no D pin"
        continue
    }
    incr registers($found)
    dict set register_pins [get_full_name [dict get $data_pins $full]] [list $found [group_name $full]]
}

# Patterns and registers left over
if {!$register_count} {
    puts "FAIL unit_slack: no register found in [file tail $database]"
    exit 1
}
for {set row 0} {$row < $row_count} {incr row} {
    foreach glob $globs($row) {
        if {![dict exists $glob_hits $glob]} {
            lappend failures "[join $label($row) { }]: $glob matches no register"
        }
    }
}
dict for {bare count} $unmatched {
    lappend failures "$bare is in no row ([expr {$count == 1 ? "one register" : "$count registers"}])"
}
dict for {bare stages} $doubled {
    lappend failures "$bare is in more than one row ([join $stages {, }])"
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Each endpoint's worst path, whatever its start. A path from an input port
# is therefore counted at the register it reaches, with the port as start.
set counts {}
foreach kind $others($level) {
    dict set counts $kind 0
}
set worst {}
set scan_inputs 0
set scan_outputs 0
set unknown {}
set untimed 0

# Worst path of a row or kind
proc note_worst {key slack path_end} {
    global worst
    if {[dict exists $worst $key] && [lindex [dict get $worst $key] 0] <= $slack} return
    set from [[[$path_end path] start_path] pin]
    set from [expr {[$from is_top_level_port] ? [get_full_name $from] : [get_full_name [$from instance]]}]
    set to [$path_end pin]
    set to [expr {[$to is_top_level_port] ? [get_full_name $to] : [get_full_name [$to instance]]}]
    dict set worst $key [list $slack [group_name $from] [group_name $to]]
}

foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [$path_end pin]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        incr untimed
        continue
    }

    if {[$pin is_top_level_port]} {
        if {[string match scan_out* [get_full_name $pin]]} {
            incr scan_outputs
            continue
        }
        dict incr counts {output ports}
        note_worst {output ports} $slack $path_end
        continue
    }

    set name [get_full_name $pin]
    set port [get_property $pin lib_pin_name]
    set instance [$pin instance]
    set master [get_property $instance ref_name]
    if {[dict exists $register_pins $name]} {
        set row [lindex [dict get $register_pins $name] 0]
        incr timed($row)
        note_worst $row $slack $path_end
        dict unset register_pins $name
        continue
    }
    if {[dict exists $stray_pins $name]} continue
    if {$port in {SI SE} || ([is_macro $instance] && [string match scan_* $port])} {
        incr scan_inputs
        continue
    }
    if {[is_macro $instance] && [dict exists $macro_inputs $master]} {
        set kind [dict get $macro_inputs $master]
        dict incr counts $kind
        note_worst $kind $slack $path_end
        continue
    }
    if {[string match ICG* $master] && $port eq "ENA"} {
        dict incr counts {clock-gate enables}
        note_worst {clock-gate enables} $slack $path_end
        continue
    }
    lappend unknown "[plain_name $name] ($master)"
}

# Rows and kinds without a timed endpoint
if {[llength $unknown]} {
    lappend failures "[llength $unknown] endpoints of no known kind, first [lindex $unknown 0]"
}
for {set row 0} {$row < $row_count} {incr row} {
    if {$registers($row) && !$timed($row)} {
        lappend failures "[join $label($row) { }] has no timed data input among its $registers($row) registers"
    }
}
foreach kind $others($level) {
    if {![dict get $counts $kind]} {
        lappend failures "no timed $kind"
    }
}

# Data inputs without a timed path
set silent {}
foreach {row group} [concat {*}[dict values $register_pins]] {
    dict incr silent $group
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Simple table, columns as wide as their widest cell
proc rst_table {header lines} {
    set widths {}
    foreach line [concat [list $header] $lines] {
        set column 0
        foreach cell $line {
            set width [string length $cell]
            if {$column >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $column]} {
                lset widths $column $width
            }
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set out [list $rule [format_line $header $widths] $rule]
    foreach line $lines {
        lappend out [format_line $line $widths]
    }
    lappend out $rule
    return $out
}

# Table line, numbers to the right
proc format_line {line widths} {
    set cells {}
    foreach cell $line width $widths {
        if {[string is double -strict $cell]} {
            lappend cells [format "%${width}s" $cell]
        } else {
            lappend cells [format "%-${width}s" $cell]
        }
    }
    return [string trimright [join $cells " "]]
}

# Rows and other endpoints
set unit_lines {}
set worst_row -1
for {set row 0} {$row < $row_count} {incr row} {
    if {![dict exists $worst $row]} {
        lappend unit_lines [list {*}$label($row) $timed($row) - - -]
        continue
    }
    lassign [dict get $worst $row] slack from to
    lappend unit_lines [list {*}$label($row) $timed($row) [format %.1f $slack] "``$from``" "``$to``"]
    if {$worst_row < 0 || $slack < [lindex [dict get $worst $worst_row] 0]} {
        set worst_row $row
    }
}

set other_lines {}
foreach kind $others($level) {
    if {![dict exists $worst $kind]} {
        lappend other_lines [list $kind [dict get $counts $kind] - - -]
        continue
    }
    lassign [dict get $worst $kind] slack from to
    lappend other_lines [list $kind [dict get $counts $kind] [format %.1f $slack] "``$from``" "``$to``"]
}

set timed_count 0
set held_count 0
for {set row 0} {$row < $row_count} {incr row} {
    incr timed_count $timed($row)
    incr held_count $registers($row)
}

# Text wrapping and counts
proc paragraph {text} {
    set out {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 76} {
            lappend out $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend out $line
    return $out
}

proc thousands {count} {
    regsub -all {\d(?=(\d{3})+$)} $count {&,} count
    return $count
}

# Document
set title "Run: Setup Slack by Unit and Stage"
set lines [list \
    ".. ===========================================================================" \
    ".. [file tail $table] : setup slack by unit and stage, from scripts/unit_slack.tcl" \
    ".. ===========================================================================" \
    "" \
    [string repeat = [string length $title]] \
    $title \
    [string repeat = [string length $title]] \
    ""]
lappend lines {*}[paragraph "The worst setup slack at the data inputs of the registers of ``$level`` is\
    given by unit and stage in the following table. It was measured on ``[file tail $database]`` at SS\
    with the sign-off SDC, $parasitics. Registers are assigned to rows by their names in the netlist,\
    with every index removed, from the patterns in the generator. A path from an input port is counted at the register that it reaches, with\
    the port as its start."]
set heading [llength $lines]
lappend lines ""
lappend lines {*}[rst_table [list Unit Stage Endpoints "Slack (ps)" "Worst path starts at" "Ends at"] $unit_lines]

# Weight pipeline spread
set tof {}
for {set row 0} {$row < $row_count} {incr row} {
    if {[string match tof_s* [lindex $label($row) 1]] && [dict exists $worst $row]} {
        lappend tof [lindex $label($row) 1] [lindex [dict get $worst $row] 0]
    }
}
if {[llength $tof]} {
    set order [lsort -real -stride 2 -index 1 $tof]
    lappend lines "" {*}[paragraph [format "The weight pipeline stages lie within %.1f ps of each other,\
        from %s at %.1f ps to %s at %.1f ps." [expr {[lindex $order end] - [lindex $order 1]}] \
        {*}[lrange $order 0 1] {*}[lrange $order end-1 end]]]
}

lappend lines "" {*}[paragraph "The other timed endpoints are given in the following table. Paths to\
    output ports are reported here and in no row."] ""
lappend lines {*}[rst_table [list Endpoints Count "Slack (ps)" "Worst path starts at" "Ends at"] $other_lines]

set closing "The rows hold [thousands $held_count] registers, and [thousands $timed_count] of their data\
    inputs are timed."
if {[dict size $silent]} {
    set groups [lmap {group count} $silent {format "``%s`` (%d)" $group $count}]
    if {[llength $groups] > 1} {
        set groups [concat [join [lrange $groups 0 end-1] {, }] and [lindex $groups end]]
    }
    append closing " These registers have no timed data input: $groups."
}
if {$untimed} {
    append closing " [thousands $untimed] endpoints gave no slack and are left out."
}
append closing " The [thousands $scan_inputs] scan inputs and $scan_outputs scan outputs are left out,\
    since they time shift paths."
lappend lines "" {*}[paragraph $closing]

file mkdir [file dirname $table]
set stream [open $table w]
puts $stream [join $lines \n]
close $stream
puts [join [lrange $lines $heading end] \n]

# Verdict
if {[llength $failures]} {
    foreach failure [lrange $failures 0 9] {
        puts "  $failure"
    }
    if {[llength $failures] > 10} {
        puts "  and [expr {[llength $failures] - 10}] more"
    }
    set more [expr {[llength $failures] > 1 ? ", and [expr {[llength $failures] - 1}] more" : ""}]
    puts "FAIL unit_slack: [lindex $failures 0]$more"
    exit 1
}
puts [format "PASS unit_slack: %d rows, %d endpoints, worst %s at %.1f ps on %s" $row_count $timed_count \
    [join $label($worst_row) { }] [lindex [dict get $worst $worst_row] 0] [file tail $database]]

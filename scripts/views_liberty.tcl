# ============================================================================
# views_liberty.tcl : timing model read back against its database
# ============================================================================

# Run in sta. LEVEL, CORNER, LIBERTY, FIGURES and WORK come from the
# environment. FIGURES holds the database's port timing from the session
# that wrote the model.

set level    $::env(LEVEL)
set corner   $::env(CORNER)
set key      "views $level liberty $corner"
set platform $::env(FLOW_HOME)/platforms/asap7
set process  [dict get {slow SS typical TT fast FF} $corner]

foreach name {LIBERTY FIGURES} {
    if {![file readable $::env($name)]} {
        puts "FAIL $key: $name $::env($name) is missing"
        exit 1
    }
}

# Tolerances in ps of a model figure against the database's. The model
# keeps one delay an arc, so its earliest output arrival runs late by up to
# 32 ps on the routed cluster, which the top's hold checks do not see.
set tolerances [dict create "output late" 20 "output early" 40 "input setup" 10 "input hold" 10]

set failed 0
proc fail {text} {
    puts "FAIL $::key: $text"
    set ::failed 1
}

# ----------------------------------------------------------------------------
# Library and corner
# ----------------------------------------------------------------------------

# The model's nominal conditions are the kit's for the corner
proc nominal {path} {
    set file [open $path]
    if {[string match *.gz $path]} {
        zlib push gunzip $file
    }
    set text [read $file 20000]
    close $file
    regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
    regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature
    return [list [expr {double($voltage)}] [expr {double($temperature)}]]
}

set kit $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${process}_nldm_220122.lib.gz
read_liberty $kit
read_liberty $::env(LIBERTY)

set cell [lindex [get_lib_cells -quiet */$level] 0]
if {$cell eq ""} {
    puts "FAIL $key: no cell $level in $::env(LIBERTY)"
    exit 1
}
set library [get_name [$cell liberty_library]]
if {$library ne "${level}_$corner"} {
    fail "library is named $library, not ${level}_$corner"
}
if {[nominal $::env(LIBERTY)] ne [nominal $kit]} {
    fail "nominal voltage and temperature [nominal $::env(LIBERTY)] are not the $process corner's [nominal $kit]"
}

# ----------------------------------------------------------------------------
# Ports against the database
# ----------------------------------------------------------------------------

set figures {}
set file [open $::env(FIGURES)]
foreach line [split [read $file] \n] {
    if {[regexp {^period (\S+)$} $line -> period]} continue
    if {[regexp {^(clock|output|input) (\S+)(.*)$} $line -> kind name values]} {
        dict set figures $name [list $kind {*}$values]
    }
}
close $file

# Supply pins stand in the model as plain inputs
set widths {}
set directions {}
set bits {}
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_property $pin name]
    if {$name in {VDD VSS}} continue
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        dict set widths $base [expr {max($index + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
        lappend bits $name
    } else {
        dict set directions $name [get_property $pin direction]
        if {![dict exists $widths $name]} {
            dict set widths $name 0
        }
    }
}
foreach name [dict keys $widths] {
    if {![dict get $widths $name]} {
        lappend bits $name
    }
}
set missing {}
foreach name [dict keys $figures] {
    if {$name ni $bits} {
        lappend missing $name
    }
}
set extra {}
foreach name $bits {
    if {![dict exists $figures $name]} {
        lappend extra $name
    }
}
if {[llength $missing] || [llength $extra]} {
    fail "ports differ from the database: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
}

# ----------------------------------------------------------------------------
# Model in a one-instance netlist
# ----------------------------------------------------------------------------

file mkdir $::env(WORK)
set wrapper_path $::env(WORK)/${level}_${corner}_model.v
set wrapper [open $wrapper_path w]
puts $wrapper "module model_check ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $wrapper "  [dict get $directions $name] $range$name;"
}
puts $wrapper "  $level model ([join [lmap name [dict keys $widths] {string cat . $name ( $name )}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $wrapper_path
link_design model_check

# The database's figures were taken with the model's own constraints, on a
# propagated clock without derates or uncertainty
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs -no_clocks]
set_load 4.0 [all_outputs]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
sta::find_requireds

# ----------------------------------------------------------------------------
# Worst port timing, model against database
# ----------------------------------------------------------------------------

# Latest and earliest output arrival, least setup and most hold requirement
set worst {}
proc keep {name side value port} {
    upvar worst worst
    if {![dict exists $worst $name] || ($side eq "max" ? $value > [lindex [dict get $worst $name] 0] : $value < [lindex [dict get $worst $name] 0])} {
        dict set worst $name [list $value $port]
    }
}

dict for {port entry} $figures {
    lassign $entry kind late early
    if {$kind eq "clock" || $late in {"" none}} continue
    set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
    if {$kind eq "output"} {
        set model_late  [sta::vertex_worst_arrival_path $vertex max]
        set model_early [sta::vertex_worst_arrival_path $vertex min]
        set arrival {arrival}
    } else {
        set model_late  [sta::vertex_worst_slack_path $vertex max]
        set model_early [sta::vertex_worst_slack_path $vertex min]
        set arrival {required}
    }
    if {$model_late eq "NULL" || $model_early eq "NULL"} {
        fail "$kind $port is timed in the database but not in the model"
        continue
    }
    set model_late  [sta::time_sta_ui [$model_late $arrival]]
    set model_early [sta::time_sta_ui [$model_early $arrival]]
    if {$kind eq "output"} {
        keep "output late"  max $late  $port
        keep "output early" min $early $port
        keep "model output late"  max $model_late  $port
        keep "model output early" min $model_early $port
    } else {
        keep "input setup" min $late  $port
        keep "input hold"  max $early $port
        keep "model input setup" min $model_late  $port
        keep "model input hold"  max $model_early $port
    }
}

foreach name {"output late" "output early" "input setup" "input hold"} {
    if {![dict exists $worst $name]} {
        fail "no port gives the $name figure"
        continue
    }
    lassign [dict get $worst $name] reference port
    lassign [dict get $worst "model $name"] value model_port
    set limit [dict get $tolerances $name]
    set line [format "%-13s model %8.1f ps (%s), database %8.1f ps (%s), tolerance %.1f ps" $name $value $model_port $reference $port $limit]
    if {abs($value - $reference) > $limit} {
        fail $line
    } else {
        puts "  $line"
    }
}

if {!$failed} {
    puts "PASS $key: [dict size $figures] ports, corner $process"
}
exit $failed

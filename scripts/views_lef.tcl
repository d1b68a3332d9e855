# ============================================================================
# views_lef.tcl : abstract LEF read back against the database's ports
# ============================================================================

# LEVEL, LEF and FIGURES come from the environment. FIGURES lists the
# database's ports, from the session that wrote the model.

set level $::env(LEVEL)
set key   "views $level lef"

foreach name {LEF FIGURES} {
    if {![file readable $::env($name)]} {
        puts "FAIL $key: $name $::env($name) is missing"
        exit 1
    }
}

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    puts "FAIL $key: no macro $level in $::env(LEF)"
    exit 1
}

set failed 0
if {[$master getType] ne "BLOCK"} {
    puts "FAIL $key: $level is of class [$master getType], not BLOCK"
    set failed 1
}

# Supply pins are in the LEF only
set pins {}
foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} continue
    if {![llength [$terminal getMPins]]} {
        puts "FAIL $key: pin [$terminal getName] has no shape"
        set failed 1
    }
    lappend pins [$terminal getName]
}

set ports {}
set file [open $::env(FIGURES)]
foreach line [split [read $file] \n] {
    if {[regexp {^(clock|output|input) (\S+)} $line -> kind name]} {
        lappend ports $name
    }
}
close $file

set missing [lsort [lmap name $ports {if {$name in $pins} continue; set name}]]
set extra   [lsort [lmap name $pins {if {$name in $ports} continue; set name}]]
if {[llength $missing] || [llength $extra]} {
    puts "FAIL $key: pins differ from the database's ports: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
    set failed 1
}

set microns [expr {double([[ord::get_db] getDbuPerMicron])}]
set width   [expr {[$master getWidth] / $microns}]
set height  [expr {[$master getHeight] / $microns}]
if {!$failed} {
    puts [format "PASS $key: %d pins, %.3f x %.3f um" [llength $pins] $width $height]
}
exit $failed

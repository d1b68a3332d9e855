# ============================================================================
# clock_slew.tcl : Vt swap of clock buffers over the TT slew target
# ============================================================================

# DATABASE (the filled tile) is changed in place. A buffer that leaves a
# register clock pin over the target at TT is swapped for its SLVT twin,
# which has the same footprint, so no wire moves. The routed tile of
# commit 4568722 left one pin 0.731 ps over sign-off's 60 ps. Extraction
# drops the wires' patches from the database, so STEP = find extracts and
# times it and writes the buffers' names to LIST, and STEP = swap reads the
# database afresh in a session of its own and swaps them.
set step     $::env(STEP)
set list     $::env(LIST)
set corner   typical
set database $::env(DATABASE)
set target   57.0
source $::env(PROJECT_ROOT)/flow/proj_tile/setup.tcl

if {$step eq "swap"} {
    set file [open $list]
    set drivers [read $file]
    close $file
    set db [ord::get_db]
    set block [ord::get_db_block]
    dict for {name slew} $drivers {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
            utl::error FLW 970 "$name ($master) has no faster twin for a clock slew of $slew ps"
        }
        $inst swapMaster [$db findMaster $twin]
        utl::info FLW 971 [format "%s: %s to %s, clock slew %.3f ps at TT" $name $master $twin $slew]
    }
    utl::info FLW 972 "[dict size $drivers] clock buffers swapped"
    write_db $database
    exit
}

# Extraction as the final report makes it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file rootname $list].spef
write_spef $spef
read_spef $spef
file delete $spef

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/proj_tile.func.sdc
set_propagated_clock [all_clocks]

# Drivers of the clock pins over the target
set drivers {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    if {[get_property $pin slew_max] <= $target} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set drivers [get_full_name [$driver instance]] [get_property $pin slew_max]
}
set file [open $list w]
puts $file $drivers
close $file
utl::info FLW 973 "[dict size $drivers] clock buffers over $target ps at TT"

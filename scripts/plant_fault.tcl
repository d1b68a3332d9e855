# ============================================================================
# plant_fault.tcl : a database copy with one timing or Vt fault
# ============================================================================

# LEVEL, DATABASE, FAULTY and FAULT come from the environment.
#   slvt   every RVT cell moves to its SLVT twin
#   stage  the logic in front of the tof_s8 registers moves to RVT
#   clock  one register's clock pin is left open
#   sram   bank 0's image SRAM takes its clock from a launching register's leaf

set level    $::env(LEVEL)
set database $::env(DATABASE)
set fault    $::env(FAULT)
set corner   slow
source $::env(PROJECT_ROOT)/flow/$level/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# Swap an instance to the twin of its master in another flavour
proc swap {inst flavour} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavour" twin] || $twin eq $name} {
        return 0
    }
    set master [$::db findMaster $twin]
    if {$master eq "NULL"} {
        return 0
    }
    $inst swapMaster $master
    return 1
}

switch $fault {
    slvt {
        set count 0
        foreach inst [$block getInsts] {
            if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
                incr count [swap $inst SL]
            }
        }
        puts "moved $count RVT cells to SLVT"
    }
    stage {
        set ends [get_pins -hierarchical {u_weight.tof_s8_*/D}]
        set count 0
        foreach cell [get_fanin -to $ends -flat -only_cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {![[$inst getMaster] isSequential]} {
                incr count [swap $inst R]
            }
        }
        puts "moved $count cells in front of [llength $ends] tof_s8 inputs to RVT"
    }
    clock {
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                [$inst findITerm CLK] disconnect
                puts "opened the clock pin of [$inst getName]"
                break
            }
        }
    }
    sram {
        set inst     [$block findInst {gen_bank\[0\].u_image_bank.u_sram.u_ram}]
        set inputs   [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"]
        foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
            set register [sta::sta_to_db_inst $cell]
            if {$register ne "NULL" && [$register findITerm CLK] ne "NULL"} break
        }
        set leaf     [[$register findITerm CLK] getNet]
        set pin      [$inst findITerm clk]
        $pin disconnect
        $pin connect $leaf
        puts "moved the clock pin of [$inst getName] to [$leaf getName], the leaf of [$register getName]"
    }
    default {
        error "unknown fault $fault"
    }
}

write_db $::env(FAULTY)

# ============================================================================
# scan_swap.tcl : replace flip-flops by scan flip-flops
# ============================================================================

# SDFHxN has the same QN output and drive as DFFHQNxN, so each flop is
# rebuilt under its own name with D, CLK and QN kept and SE on scan_en. SI
# stays open until the chains are stitched after global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en drives no net"
}

# Flops to swap
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $name]} {
        lappend flops $inst
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $name]} {
        utl::error FLW 902 "[$inst getName] is a $name, which has no scan twin"
    }
}

# Swap
foreach inst $flops {
    regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name        [$inst getName]
    set nets        {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
}

utl::info FLW 903 "swapped [llength $flops] flip-flops for scan flip-flops"

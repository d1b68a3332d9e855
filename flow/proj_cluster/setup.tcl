# ============================================================================
# setup.tcl : cluster session, one corner's libraries and a database
# ============================================================================

# Callers set corner (slow, typical or fast) and database before sourcing.
# The tile's views come from its own build, one file a corner.

set platform  $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set process   [dict get {slow SS typical TT fast FF} $corner]
set tile_view $::env(PROJECT_ROOT)/build/flow/proj_tile/$::env(VARIANT)/results/asap7/proj_tile/base

source $platform/liberty_suppressions.tcl

# Cells of every flavour
foreach flavour {L R SL} {
    foreach pattern [list \
        asap7sc7p5t_AO_${flavour}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${flavour}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${flavour}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib] {
        read_liberty $libraries/$pattern
    }
}

# Macros: the SRAMs have a typical view only
read_liberty $libraries/fakeram_256x64.lib
read_liberty $libraries/fakeram_256x128.lib
read_liberty $tile_view/proj_tile_$corner.lib

read_db $database
source $::env(PROJECT_ROOT)/flow/proj_cluster/rc.tcl

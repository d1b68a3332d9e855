# ============================================================================
# setup.tcl : tile session, one corner's libraries and a database
# ============================================================================

# Callers set corner (slow, typical or fast) and database before sourcing.

set platform  $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set process   [dict get {slow SS typical TT fast FF} $corner]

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

read_db $database
source $platform/setRC.tcl

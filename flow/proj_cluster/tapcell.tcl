# ============================================================================
# tapcell.tcl : cluster taps, rows cut around tiles and SRAMs
# ============================================================================

# Taps every 25 um keep each cell within the 30 um rule. A 2 um halo keeps
# cells off the macros' pins. Row pieces under 14 um, in the channels and
# side margins of the tile rows, are removed, since no tap fits their rule
# and their blockages keep cells out anyway.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 \
    -halo_width_y 2 \
    -row_min_width 14

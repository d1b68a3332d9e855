# ============================================================================
# tapcell.tcl : cluster taps, rows cut around tiles and SRAMs
# ============================================================================

# Taps every 25 um keep each cell within the 30 um rule. A 2 um halo keeps
# cells off the macros' pins. Above and below a macro the halo is 3 um: the
# core grid's M5 straps stop short of the tile grid's 2 um halo, and the
# rows between were fed along their rails from the channels alone, which
# gave the routed top of sources 573cd5a a static drop of 4.46% on VDD in
# the first rows above the south tile row (runs/top_closure.rst section
# 14.2). Row pieces under 10 um, in the channels and
# side margins of the tile rows, are removed, since their blockages keep
# cells out anyway. The 12 um pieces between the SRAM columns stay: each
# bank's logic must sit there, beside its SRAM pins, or it spreads into the
# crossbar strips and over the tile rows.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 \
    -halo_width_y 3 \
    -row_min_width 10

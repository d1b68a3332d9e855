# ============================================================================
# tile_view.tcl : early derate of the tile's timing view in the top's repair
# ============================================================================

# write_timing_model (flow/abstract.tcl) writes one arc for each output
# port: the late one, without derates. The routed tile of sources 573cd5a,
# timed alone at SS without derates, gives req_addr[4] 475.4 ps from clk on
# its max path and 459.5 ps on its min path, and its view gives 479.4 ps
# rising and 477.8 ps falling; written without derates and without clock
# uncertainty, the view came out the same byte for byte (runs/top_closure.rst
# section 16.1). The top's early derate of 0.95 on that arc therefore reads
# the tile's outputs about 20 ps later at SS (12 ps at FF) than flat timing,
# which times the tile's own cells, and hides hold misses from the tile into
# the top. The repair of the top takes the view's arcs with an early derate
# of 0.95 / 1.05 on the tile's cell (flat timing of the routed top read
# 430.3 ps for 477.8 x 0.905 = 432.4 at SS, 255.6 for 282.1 x 0.905 = 255.3
# at FF); the late derate stays the constraints' 1.05. Sign-off reads the
# views as they are, so flat timing (make flat-timing) is the check of hold
# from the tiles into the top.
proc tile_view_derates {} {
    set tile_cells [get_lib_cells */proj_tile]
    if {![llength $tile_cells]} {
        utl::error FLW 979 "no proj_tile cell among the libraries"
    }
    set_timing_derate -early [expr {0.95 / 1.05}] -cell_delay $tile_cells
}

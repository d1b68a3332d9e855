# ============================================================================
# proj_cluster.toml : sign-off configuration of the cluster top
# ============================================================================

include  = ["signoff/proj_cluster.limits.toml", "signoff/proj_cluster.power.toml"]
design   = "design.json"
patience = 4

# The routed tile's views. CI's early run points this at the placed tile's
# (-D tile_views=.../placed), since it does not route the tile.
[vars]
tile_views = "build/flow/proj_tile/base/results/asap7/proj_tile/base"

# The top's final database and GDS: the flow's own (variant base), or the
# routed repair's (-D top_results=.../eco, see make top-eco)
top_results = "build/flow/proj_cluster/base/results/asap7/proj_cluster/base"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/proj_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/proj_cluster.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "proj_tile"
lef  = "$tile_views/proj_tile.lef"
gds  = "build/flow/proj_tile/base/results/asap7/proj_tile/base/6_final.gds"
lib  = { slow = "$tile_views/proj_tile_slow.lib", typical = "$tile_views/proj_tile_typical.lib", fast = "$tile_views/proj_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the top's chains stitched on the placed database"

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------

# The Interface Specification (section 4.3, Configuration Packet) leaves TLAST of the event
# stream unread: events are single beats, and a configuration packet's length
# follows from its operation code.
[[allow]]
what   = "unread_input"
names  = ["s_axis_tlast"]
reason = "the event and configuration stream is framed by s_axis_tuser and the operation code; TLAST is not read on any beat (Siddon Projector Cluster: Interface Specification, section 4.3)"

# ----------------------------------------------------------------------------
# White-box bench
# ----------------------------------------------------------------------------

# The cluster testbench with checks bound to clock gate cells, arbiters,
# request ports and schedulers. It reads internal state, so it stays out of
# the design description's bench, which must also run on netlists.
[[extra_bench]]
top      = "proj_cluster_tb"
files    = ["tb/proj_cluster_tb.sv", "tb/proj_cluster_checks.sv"]
plusargs = ["+test=workload", "+test=config", "+test=edges", "+test=entry_voxel",
            "+test=load_unload", "+test=backpressure", "+test=reset_mid", "+test=reset_long"]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/proj_cluster/base/results/asap7/proj_cluster/base/1_2_yosys.v"
odb   = "$top_results/6_final.odb"
gds   = "$top_results/6_final.gds"

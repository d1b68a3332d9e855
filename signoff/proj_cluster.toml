# ============================================================================
# proj_cluster.toml : sign-off configuration of the cluster top
# ============================================================================

include  = "signoff/proj_cluster.limits.toml"
design   = "design.json"
patience = 4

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
lef  = "build/flow/proj_tile/base/results/asap7/proj_tile/base/proj_tile.lef"
gds  = "build/flow/proj_tile/base/results/asap7/proj_tile/base/6_final.gds"
lib  = { slow = "build/flow/proj_tile/base/results/asap7/proj_tile/base/proj_tile_slow.lib", typical = "build/flow/proj_tile/base/results/asap7/proj_tile/base/proj_tile_typical.lib", fast = "build/flow/proj_tile/base/results/asap7/proj_tile/base/proj_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the top's chains stitched on the placed database"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# One source a bump, each rail on a 50 um pitch, at the M9 strap under it:
# VDD at x = 30 + 50 i, y = 25 + 50 j and VSS 25 um east and north of it.
[power]
sources.VDD = [
    ["M9", 30.0, 25.0], ["M9", 80.0, 25.0], ["M9", 130.0, 25.0], ["M9", 180.0, 25.0], ["M9", 230.0, 25.0], ["M9", 280.0, 25.0], ["M9", 330.0, 25.0], ["M9", 380.0, 25.0], ["M9", 430.0, 25.0], ["M9", 480.0, 25.0], ["M9", 530.0, 25.0], ["M9", 580.0, 25.0],
    ["M9", 30.0, 75.0], ["M9", 80.0, 75.0], ["M9", 130.0, 75.0], ["M9", 180.0, 75.0], ["M9", 230.0, 75.0], ["M9", 280.0, 75.0], ["M9", 330.0, 75.0], ["M9", 380.0, 75.0], ["M9", 430.0, 75.0], ["M9", 480.0, 75.0], ["M9", 530.0, 75.0], ["M9", 580.0, 75.0],
    ["M9", 30.0, 125.0], ["M9", 80.0, 125.0], ["M9", 130.0, 125.0], ["M9", 180.0, 125.0], ["M9", 230.0, 125.0], ["M9", 280.0, 125.0], ["M9", 330.0, 125.0], ["M9", 380.0, 125.0], ["M9", 430.0, 125.0], ["M9", 480.0, 125.0], ["M9", 530.0, 125.0], ["M9", 580.0, 125.0],
    ["M9", 30.0, 175.0], ["M9", 80.0, 175.0], ["M9", 130.0, 175.0], ["M9", 180.0, 175.0], ["M9", 230.0, 175.0], ["M9", 280.0, 175.0], ["M9", 330.0, 175.0], ["M9", 380.0, 175.0], ["M9", 430.0, 175.0], ["M9", 480.0, 175.0], ["M9", 530.0, 175.0], ["M9", 580.0, 175.0],
    ["M9", 30.0, 225.0], ["M9", 80.0, 225.0], ["M9", 130.0, 225.0], ["M9", 180.0, 225.0], ["M9", 230.0, 225.0], ["M9", 280.0, 225.0], ["M9", 330.0, 225.0], ["M9", 380.0, 225.0], ["M9", 430.0, 225.0], ["M9", 480.0, 225.0], ["M9", 530.0, 225.0], ["M9", 580.0, 225.0],
    ["M9", 30.0, 275.0], ["M9", 80.0, 275.0], ["M9", 130.0, 275.0], ["M9", 180.0, 275.0], ["M9", 230.0, 275.0], ["M9", 280.0, 275.0], ["M9", 330.0, 275.0], ["M9", 380.0, 275.0], ["M9", 430.0, 275.0], ["M9", 480.0, 275.0], ["M9", 530.0, 275.0], ["M9", 580.0, 275.0],
    ["M9", 30.0, 325.0], ["M9", 80.0, 325.0], ["M9", 130.0, 325.0], ["M9", 180.0, 325.0], ["M9", 230.0, 325.0], ["M9", 280.0, 325.0], ["M9", 330.0, 325.0], ["M9", 380.0, 325.0], ["M9", 430.0, 325.0], ["M9", 480.0, 325.0], ["M9", 530.0, 325.0], ["M9", 580.0, 325.0],
]
sources.VSS = [
    ["M9", 55.0, 50.0], ["M9", 105.0, 50.0], ["M9", 155.0, 50.0], ["M9", 205.0, 50.0], ["M9", 255.0, 50.0], ["M9", 305.0, 50.0], ["M9", 355.0, 50.0], ["M9", 405.0, 50.0], ["M9", 455.0, 50.0], ["M9", 505.0, 50.0], ["M9", 555.0, 50.0], ["M9", 605.0, 50.0],
    ["M9", 55.0, 100.0], ["M9", 105.0, 100.0], ["M9", 155.0, 100.0], ["M9", 205.0, 100.0], ["M9", 255.0, 100.0], ["M9", 305.0, 100.0], ["M9", 355.0, 100.0], ["M9", 405.0, 100.0], ["M9", 455.0, 100.0], ["M9", 505.0, 100.0], ["M9", 555.0, 100.0], ["M9", 605.0, 100.0],
    ["M9", 55.0, 150.0], ["M9", 105.0, 150.0], ["M9", 155.0, 150.0], ["M9", 205.0, 150.0], ["M9", 255.0, 150.0], ["M9", 305.0, 150.0], ["M9", 355.0, 150.0], ["M9", 405.0, 150.0], ["M9", 455.0, 150.0], ["M9", 505.0, 150.0], ["M9", 555.0, 150.0], ["M9", 605.0, 150.0],
    ["M9", 55.0, 200.0], ["M9", 105.0, 200.0], ["M9", 155.0, 200.0], ["M9", 205.0, 200.0], ["M9", 255.0, 200.0], ["M9", 305.0, 200.0], ["M9", 355.0, 200.0], ["M9", 405.0, 200.0], ["M9", 455.0, 200.0], ["M9", 505.0, 200.0], ["M9", 555.0, 200.0], ["M9", 605.0, 200.0],
    ["M9", 55.0, 250.0], ["M9", 105.0, 250.0], ["M9", 155.0, 250.0], ["M9", 205.0, 250.0], ["M9", 255.0, 250.0], ["M9", 305.0, 250.0], ["M9", 355.0, 250.0], ["M9", 405.0, 250.0], ["M9", 455.0, 250.0], ["M9", 505.0, 250.0], ["M9", 555.0, 250.0], ["M9", 605.0, 250.0],
    ["M9", 55.0, 300.0], ["M9", 105.0, 300.0], ["M9", 155.0, 300.0], ["M9", 205.0, 300.0], ["M9", 255.0, 300.0], ["M9", 305.0, 300.0], ["M9", 355.0, 300.0], ["M9", 405.0, 300.0], ["M9", 455.0, 300.0], ["M9", 505.0, 300.0], ["M9", 555.0, 300.0], ["M9", 605.0, 300.0],
    ["M9", 55.0, 350.0], ["M9", 105.0, 350.0], ["M9", 155.0, 350.0], ["M9", 205.0, 350.0], ["M9", 255.0, 350.0], ["M9", 305.0, 350.0], ["M9", 355.0, 350.0], ["M9", 405.0, 350.0], ["M9", 455.0, 350.0], ["M9", 505.0, 350.0], ["M9", 555.0, 350.0], ["M9", 605.0, 350.0],
]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/proj_cluster/base/results/asap7/proj_cluster/base/1_2_yosys.v"
odb   = "build/flow/proj_cluster/base/results/asap7/proj_cluster/base/6_final.odb"
gds   = "build/flow/proj_cluster/base/results/asap7/proj_cluster/base/6_final.gds"

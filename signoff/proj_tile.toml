# ============================================================================
# proj_tile.toml : sign-off configuration of the projector tile
# ============================================================================

include = "signoff/proj_tile.limits.toml"
design  = "designs/proj_tile.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/proj_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/proj_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros of the surrounding RTL
# ----------------------------------------------------------------------------

# The tile is tested where it stands, so the cluster's SRAMs are in its bench
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every tile port is registered on both sides, and the top's side takes 60%
# of the period in both modes.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5625]
output_ns = [0.0, 0.5625]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched on the placed database"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# The erf ROM gives E between 2 and 65534 for every segment index and
# fraction, so the clamp of E in tof_s6 never acts once reset has flushed
# the weight pipeline
[[coverage.exclude]]
module = "tile_weight"
text   = ["s6_energy = s6_total[27] ? 16'h0000 :", "s6_total[26] ? 16'hFFFF : s6_total[25:10];"]
reason = "E before its clamp lies between 2 and 65534 for all 32 ROM segments and 1024 fractions"

# ----------------------------------------------------------------------------
# White-box bench
# ----------------------------------------------------------------------------

# The cluster's white-box bench, with the rest of the cluster's RTL (see the
# cluster's configuration)
[[extra_bench]]
top      = "proj_cluster_tb"
files    = ["rtl/sram_image.v", "rtl/sram_ratio.v", "rtl/cluster_arbiter.v", "rtl/cluster_clear.v",
            "rtl/cluster_control.v", "rtl/cluster_dispatch.v", "rtl/cluster_image_bank.v",
            "rtl/cluster_offer_queue.v", "rtl/cluster_ingress.v", "rtl/cluster_load.v",
            "rtl/cluster_outstanding.v", "rtl/cluster_ratio_bank.v", "rtl/cluster_ratio_pair.v",
            "rtl/cluster_reset.v", "rtl/cluster_return_port.v", "rtl/cluster_stream_in.v",
            "rtl/cluster_unload.v", "rtl/cluster_xbus.v", "rtl/proj_cluster.v",
            "tb/proj_cluster_tb.sv", "tb/proj_cluster_checks.sv"]
plusargs = ["+test=workload", "+test=config", "+test=edges", "+test=entry_voxel",
            "+test=load_unload", "+test=backpressure", "+test=reset_mid", "+test=reset_long"]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/proj_tile/base/results/asap7/proj_tile/base/1_2_yosys.v"
odb   = "build/flow/proj_tile/base/results/asap7/proj_tile/base/6_final.odb"
gds   = "build/flow/proj_tile/base/results/asap7/proj_tile/base/6_final.gds"

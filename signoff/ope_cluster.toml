# ==============================================================================
# ope_cluster.toml : sign-off configuration of the cluster top
# ==============================================================================
include = "signoff/ope_cluster.limits.toml"
design  = "design.json"
patience = 8

# axi_clk is core_clk divided by two outside the block, with aligned edges
related_clocks = [["core_clk", "axi_clk"]]

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
[files]
synth = "build/ope_cluster/synth/ope_cluster.v"
odb   = "build/ope_cluster/final.odb"
gds   = "build/ope_cluster/final.gds"

# ------------------------------------------------------------------------------
# Macros and hardened tile
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ope_tile"
lef  = "build/ope_tile/views/ope_tile.lef"
gds  = "build/ope_tile/final.gds"
lib  = { slow = "build/ope_tile/views/ope_tile_SS.lib", typical = "build/ope_tile/views/ope_tile_TT.lib", fast = "build/ope_tile/views/ope_tile_FF.lib" }

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ope_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ope_cluster_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------
# Resets and scan ports have no budget in the specification; these are the
# team's, and every other port takes the driver and load below.
[[timing.port]]
name     = ["core_rst_n", "axi_rst_n"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# ------------------------------------------------------------------------------
# Goals of this level
# ------------------------------------------------------------------------------
[[goal]]
figure = "bench_alternating_macs_per_cycle"
min = 12.8

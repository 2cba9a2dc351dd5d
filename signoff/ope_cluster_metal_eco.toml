# ==============================================================================
# ope_cluster_metal_eco.toml : sign-off of the cluster after the metal-only ECO
# ==============================================================================
include = "signoff/ope_cluster.limits.toml"
design  = "designs/ope_cluster_metal_eco.json"
patience = 8

# axi_clk is core_clk divided by two outside the block, with aligned edges
related_clocks = [["core_clk", "axi_clk"]]

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
# Neither ECO touches the top's own netlist as synthesized
[files]
synth = "build/ope_cluster/synth/ope_cluster.v"
odb   = "build/cluster_metal_eco/final.odb"
gds   = "build/cluster_metal_eco/final.gds"

# The round starts from the top after the rounding ECO. A top that meets
# timing on the metal ECO tile's views is copied unchanged; otherwise the
# round sizes and buffers a few spine cells and routes the signals again on
# the same placement. Either way the interface, the logic, the tree and the
# layers above the signal routing stay as they were. No cell is excepted: a
# cell that the round sizes and legalization moves fails this check.
# The metal-only change leaves the tile's abstract as it was, so a kept top
# is the rounding ECO's database byte for byte, which the command does not
# take as a start (cluster-metal-eco-r1). The check therefore starts from
# the frozen top, as the rounding ECO's does.
[frozen]
start  = "build/ope_cluster/final.odb"
keep   = ["outline", "ports", "pins", "pin_order", "logic", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]

# ------------------------------------------------------------------------------
# Macros and hardened tile
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ope_tile"
lef  = "build/tile_metal_eco/views/ope_tile.lef"
gds  = "build/tile_metal_eco/final.gds"
lib  = { slow = "build/tile_metal_eco/views/ope_tile_SS.lib", typical = "build/tile_metal_eco/views/ope_tile_TT.lib", fast = "build/tile_metal_eco/views/ope_tile_FF.lib" }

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
# Ports the design does not use (Outer-Product Engine Cluster Interface, AXI)
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]", "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_wstrb[0]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are word-aligned, and the protection and strobe inputs are ignored, as the interface states"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register of the block stores these write-data bits, so synthesis removed their loads"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every access completes with OKAY, as the interface states"

# ------------------------------------------------------------------------------
# Power feed
# ------------------------------------------------------------------------------
# Bumps at a 50 um pitch per rail, each as points over a 16 um pad on the M9
# straps. Generated by flow/cluster/bumps.py (make ir-sources) and held to it
# by make check-ir-sources.
# Feed points from flow/cluster/bumps.py (make ir-sources)
[power]
mode = "func"
sources.VDD = [
  ["M9", 8.740, 2.895], ["M9", 8.740, 4.895], ["M9", 8.740, 6.895], ["M9", 8.740, 8.895], ["M9", 8.740, 10.895], ["M9", 8.740, 12.895], ["M9", 8.740, 14.895], ["M9", 8.740, 16.895],
  ["M9", 58.740, 2.895], ["M9", 58.740, 4.895], ["M9", 58.740, 6.895], ["M9", 58.740, 8.895], ["M9", 58.740, 10.895], ["M9", 58.740, 12.895], ["M9", 58.740, 14.895], ["M9", 58.740, 16.895],
  ["M9", 108.740, 2.895], ["M9", 108.740, 4.895], ["M9", 108.740, 6.895], ["M9", 108.740, 8.895], ["M9", 108.740, 10.895], ["M9", 108.740, 12.895], ["M9", 108.740, 14.895], ["M9", 108.740, 16.895],
  ["M9", 158.740, 2.895], ["M9", 158.740, 4.895], ["M9", 158.740, 6.895], ["M9", 158.740, 8.895], ["M9", 158.740, 10.895], ["M9", 158.740, 12.895], ["M9", 158.740, 14.895], ["M9", 158.740, 16.895],
  ["M9", 8.740, 52.895], ["M9", 8.740, 54.895], ["M9", 8.740, 56.895], ["M9", 8.740, 58.895], ["M9", 8.740, 60.895], ["M9", 8.740, 62.895], ["M9", 8.740, 64.895], ["M9", 8.740, 66.895],
  ["M9", 58.740, 52.895], ["M9", 58.740, 54.895], ["M9", 58.740, 56.895], ["M9", 58.740, 58.895], ["M9", 58.740, 60.895], ["M9", 58.740, 62.895], ["M9", 58.740, 64.895], ["M9", 58.740, 66.895],
  ["M9", 108.740, 52.895], ["M9", 108.740, 54.895], ["M9", 108.740, 56.895], ["M9", 108.740, 58.895], ["M9", 108.740, 60.895], ["M9", 108.740, 62.895], ["M9", 108.740, 64.895], ["M9", 108.740, 66.895],
  ["M9", 158.740, 52.895], ["M9", 158.740, 54.895], ["M9", 158.740, 56.895], ["M9", 158.740, 58.895], ["M9", 158.740, 60.895], ["M9", 158.740, 62.895], ["M9", 158.740, 64.895], ["M9", 158.740, 66.895],
  ["M9", 8.740, 102.895], ["M9", 8.740, 104.895], ["M9", 8.740, 106.895], ["M9", 8.740, 108.895], ["M9", 8.740, 110.895], ["M9", 8.740, 112.895], ["M9", 8.740, 114.895], ["M9", 8.740, 116.895],
  ["M9", 58.740, 102.895], ["M9", 58.740, 104.895], ["M9", 58.740, 106.895], ["M9", 58.740, 108.895], ["M9", 58.740, 110.895], ["M9", 58.740, 112.895], ["M9", 58.740, 114.895], ["M9", 58.740, 116.895],
  ["M9", 108.740, 102.895], ["M9", 108.740, 104.895], ["M9", 108.740, 106.895], ["M9", 108.740, 108.895], ["M9", 108.740, 110.895], ["M9", 108.740, 112.895], ["M9", 108.740, 114.895], ["M9", 108.740, 116.895],
  ["M9", 158.740, 102.895], ["M9", 158.740, 104.895], ["M9", 158.740, 106.895], ["M9", 158.740, 108.895], ["M9", 158.740, 110.895], ["M9", 158.740, 112.895], ["M9", 158.740, 114.895], ["M9", 158.740, 116.895],
  ["M9", 8.740, 152.895], ["M9", 8.740, 154.895], ["M9", 8.740, 156.895], ["M9", 8.740, 158.895], ["M9", 8.740, 160.895], ["M9", 8.740, 162.895], ["M9", 8.740, 164.895], ["M9", 8.740, 166.895],
  ["M9", 58.740, 152.895], ["M9", 58.740, 154.895], ["M9", 58.740, 156.895], ["M9", 58.740, 158.895], ["M9", 58.740, 160.895], ["M9", 58.740, 162.895], ["M9", 58.740, 164.895], ["M9", 58.740, 166.895],
  ["M9", 108.740, 152.895], ["M9", 108.740, 154.895], ["M9", 108.740, 156.895], ["M9", 108.740, 158.895], ["M9", 108.740, 160.895], ["M9", 108.740, 162.895], ["M9", 108.740, 164.895], ["M9", 108.740, 166.895],
  ["M9", 158.740, 152.895], ["M9", 158.740, 154.895], ["M9", 158.740, 156.895], ["M9", 158.740, 158.895], ["M9", 158.740, 160.895], ["M9", 158.740, 162.895], ["M9", 158.740, 164.895], ["M9", 158.740, 166.895],
  ["M9", 8.740, 202.895], ["M9", 8.740, 204.895], ["M9", 8.740, 206.895], ["M9", 8.740, 208.895], ["M9", 8.740, 210.895], ["M9", 8.740, 212.895], ["M9", 8.740, 214.895], ["M9", 8.740, 216.895],
  ["M9", 58.740, 202.895], ["M9", 58.740, 204.895], ["M9", 58.740, 206.895], ["M9", 58.740, 208.895], ["M9", 58.740, 210.895], ["M9", 58.740, 212.895], ["M9", 58.740, 214.895], ["M9", 58.740, 216.895],
  ["M9", 108.740, 202.895], ["M9", 108.740, 204.895], ["M9", 108.740, 206.895], ["M9", 108.740, 208.895], ["M9", 108.740, 210.895], ["M9", 108.740, 212.895], ["M9", 108.740, 214.895], ["M9", 108.740, 216.895],
  ["M9", 158.740, 202.895], ["M9", 158.740, 204.895], ["M9", 158.740, 206.895], ["M9", 158.740, 208.895], ["M9", 158.740, 210.895], ["M9", 158.740, 212.895], ["M9", 158.740, 214.895], ["M9", 158.740, 216.895],
  ["M9", 8.740, 252.895], ["M9", 8.740, 254.895], ["M9", 8.740, 256.895], ["M9", 8.740, 258.895], ["M9", 8.740, 260.895], ["M9", 8.740, 262.895], ["M9", 8.740, 264.895], ["M9", 8.740, 266.895],
  ["M9", 58.740, 252.895], ["M9", 58.740, 254.895], ["M9", 58.740, 256.895], ["M9", 58.740, 258.895], ["M9", 58.740, 260.895], ["M9", 58.740, 262.895], ["M9", 58.740, 264.895], ["M9", 58.740, 266.895],
  ["M9", 108.740, 252.895], ["M9", 108.740, 254.895], ["M9", 108.740, 256.895], ["M9", 108.740, 258.895], ["M9", 108.740, 260.895], ["M9", 108.740, 262.895], ["M9", 108.740, 264.895], ["M9", 108.740, 266.895],
  ["M9", 158.740, 252.895], ["M9", 158.740, 254.895], ["M9", 158.740, 256.895], ["M9", 158.740, 258.895], ["M9", 158.740, 260.895], ["M9", 158.740, 262.895], ["M9", 158.740, 264.895], ["M9", 158.740, 266.895],
  ["M9", 8.740, 302.895], ["M9", 8.740, 304.895], ["M9", 8.740, 306.895], ["M9", 8.740, 308.895], ["M9", 8.740, 310.895], ["M9", 8.740, 312.895], ["M9", 8.740, 314.895], ["M9", 8.740, 316.895],
  ["M9", 58.740, 302.895], ["M9", 58.740, 304.895], ["M9", 58.740, 306.895], ["M9", 58.740, 308.895], ["M9", 58.740, 310.895], ["M9", 58.740, 312.895], ["M9", 58.740, 314.895], ["M9", 58.740, 316.895],
  ["M9", 108.740, 302.895], ["M9", 108.740, 304.895], ["M9", 108.740, 306.895], ["M9", 108.740, 308.895], ["M9", 108.740, 310.895], ["M9", 108.740, 312.895], ["M9", 108.740, 314.895], ["M9", 108.740, 316.895],
  ["M9", 158.740, 302.895], ["M9", 158.740, 304.895], ["M9", 158.740, 306.895], ["M9", 158.740, 308.895], ["M9", 158.740, 310.895], ["M9", 158.740, 312.895], ["M9", 158.740, 314.895], ["M9", 158.740, 316.895],
]
sources.VSS = [
  ["M9", 30.540, 27.895], ["M9", 30.540, 29.895], ["M9", 30.540, 31.895], ["M9", 30.540, 33.895], ["M9", 30.540, 35.895], ["M9", 30.540, 37.895], ["M9", 30.540, 39.895], ["M9", 30.540, 41.895],
  ["M9", 80.540, 27.895], ["M9", 80.540, 29.895], ["M9", 80.540, 31.895], ["M9", 80.540, 33.895], ["M9", 80.540, 35.895], ["M9", 80.540, 37.895], ["M9", 80.540, 39.895], ["M9", 80.540, 41.895],
  ["M9", 130.540, 27.895], ["M9", 130.540, 29.895], ["M9", 130.540, 31.895], ["M9", 130.540, 33.895], ["M9", 130.540, 35.895], ["M9", 130.540, 37.895], ["M9", 130.540, 39.895], ["M9", 130.540, 41.895],
  ["M9", 180.540, 27.895], ["M9", 180.540, 29.895], ["M9", 180.540, 31.895], ["M9", 180.540, 33.895], ["M9", 180.540, 35.895], ["M9", 180.540, 37.895], ["M9", 180.540, 39.895], ["M9", 180.540, 41.895],
  ["M9", 30.540, 77.895], ["M9", 30.540, 79.895], ["M9", 30.540, 81.895], ["M9", 30.540, 83.895], ["M9", 30.540, 85.895], ["M9", 30.540, 87.895], ["M9", 30.540, 89.895], ["M9", 30.540, 91.895],
  ["M9", 80.540, 77.895], ["M9", 80.540, 79.895], ["M9", 80.540, 81.895], ["M9", 80.540, 83.895], ["M9", 80.540, 85.895], ["M9", 80.540, 87.895], ["M9", 80.540, 89.895], ["M9", 80.540, 91.895],
  ["M9", 130.540, 77.895], ["M9", 130.540, 79.895], ["M9", 130.540, 81.895], ["M9", 130.540, 83.895], ["M9", 130.540, 85.895], ["M9", 130.540, 87.895], ["M9", 130.540, 89.895], ["M9", 130.540, 91.895],
  ["M9", 180.540, 77.895], ["M9", 180.540, 79.895], ["M9", 180.540, 81.895], ["M9", 180.540, 83.895], ["M9", 180.540, 85.895], ["M9", 180.540, 87.895], ["M9", 180.540, 89.895], ["M9", 180.540, 91.895],
  ["M9", 30.540, 127.895], ["M9", 30.540, 129.895], ["M9", 30.540, 131.895], ["M9", 30.540, 133.895], ["M9", 30.540, 135.895], ["M9", 30.540, 137.895], ["M9", 30.540, 139.895], ["M9", 30.540, 141.895],
  ["M9", 80.540, 127.895], ["M9", 80.540, 129.895], ["M9", 80.540, 131.895], ["M9", 80.540, 133.895], ["M9", 80.540, 135.895], ["M9", 80.540, 137.895], ["M9", 80.540, 139.895], ["M9", 80.540, 141.895],
  ["M9", 130.540, 127.895], ["M9", 130.540, 129.895], ["M9", 130.540, 131.895], ["M9", 130.540, 133.895], ["M9", 130.540, 135.895], ["M9", 130.540, 137.895], ["M9", 130.540, 139.895], ["M9", 130.540, 141.895],
  ["M9", 180.540, 127.895], ["M9", 180.540, 129.895], ["M9", 180.540, 131.895], ["M9", 180.540, 133.895], ["M9", 180.540, 135.895], ["M9", 180.540, 137.895], ["M9", 180.540, 139.895], ["M9", 180.540, 141.895],
  ["M9", 30.540, 177.895], ["M9", 30.540, 179.895], ["M9", 30.540, 181.895], ["M9", 30.540, 183.895], ["M9", 30.540, 185.895], ["M9", 30.540, 187.895], ["M9", 30.540, 189.895], ["M9", 30.540, 191.895],
  ["M9", 80.540, 177.895], ["M9", 80.540, 179.895], ["M9", 80.540, 181.895], ["M9", 80.540, 183.895], ["M9", 80.540, 185.895], ["M9", 80.540, 187.895], ["M9", 80.540, 189.895], ["M9", 80.540, 191.895],
  ["M9", 130.540, 177.895], ["M9", 130.540, 179.895], ["M9", 130.540, 181.895], ["M9", 130.540, 183.895], ["M9", 130.540, 185.895], ["M9", 130.540, 187.895], ["M9", 130.540, 189.895], ["M9", 130.540, 191.895],
  ["M9", 180.540, 177.895], ["M9", 180.540, 179.895], ["M9", 180.540, 181.895], ["M9", 180.540, 183.895], ["M9", 180.540, 185.895], ["M9", 180.540, 187.895], ["M9", 180.540, 189.895], ["M9", 180.540, 191.895],
  ["M9", 30.540, 227.895], ["M9", 30.540, 229.895], ["M9", 30.540, 231.895], ["M9", 30.540, 233.895], ["M9", 30.540, 235.895], ["M9", 30.540, 237.895], ["M9", 30.540, 239.895], ["M9", 30.540, 241.895],
  ["M9", 80.540, 227.895], ["M9", 80.540, 229.895], ["M9", 80.540, 231.895], ["M9", 80.540, 233.895], ["M9", 80.540, 235.895], ["M9", 80.540, 237.895], ["M9", 80.540, 239.895], ["M9", 80.540, 241.895],
  ["M9", 130.540, 227.895], ["M9", 130.540, 229.895], ["M9", 130.540, 231.895], ["M9", 130.540, 233.895], ["M9", 130.540, 235.895], ["M9", 130.540, 237.895], ["M9", 130.540, 239.895], ["M9", 130.540, 241.895],
  ["M9", 180.540, 227.895], ["M9", 180.540, 229.895], ["M9", 180.540, 231.895], ["M9", 180.540, 233.895], ["M9", 180.540, 235.895], ["M9", 180.540, 237.895], ["M9", 180.540, 239.895], ["M9", 180.540, 241.895],
  ["M9", 30.540, 277.895], ["M9", 30.540, 279.895], ["M9", 30.540, 281.895], ["M9", 30.540, 283.895], ["M9", 30.540, 285.895], ["M9", 30.540, 287.895], ["M9", 30.540, 289.895], ["M9", 30.540, 291.895],
  ["M9", 80.540, 277.895], ["M9", 80.540, 279.895], ["M9", 80.540, 281.895], ["M9", 80.540, 283.895], ["M9", 80.540, 285.895], ["M9", 80.540, 287.895], ["M9", 80.540, 289.895], ["M9", 80.540, 291.895],
  ["M9", 130.540, 277.895], ["M9", 130.540, 279.895], ["M9", 130.540, 281.895], ["M9", 130.540, 283.895], ["M9", 130.540, 285.895], ["M9", 130.540, 287.895], ["M9", 130.540, 289.895], ["M9", 130.540, 291.895],
  ["M9", 180.540, 277.895], ["M9", 180.540, 279.895], ["M9", 180.540, 281.895], ["M9", 180.540, 283.895], ["M9", 180.540, 285.895], ["M9", 180.540, 287.895], ["M9", 180.540, 289.895], ["M9", 180.540, 291.895],
  ["M9", 30.540, 327.895], ["M9", 30.540, 329.895], ["M9", 30.540, 331.895], ["M9", 30.540, 333.895], ["M9", 30.540, 335.895], ["M9", 30.540, 337.895], ["M9", 30.540, 339.895], ["M9", 30.540, 341.895],
  ["M9", 80.540, 327.895], ["M9", 80.540, 329.895], ["M9", 80.540, 331.895], ["M9", 80.540, 333.895], ["M9", 80.540, 335.895], ["M9", 80.540, 337.895], ["M9", 80.540, 339.895], ["M9", 80.540, 341.895],
  ["M9", 130.540, 327.895], ["M9", 130.540, 329.895], ["M9", 130.540, 331.895], ["M9", 130.540, 333.895], ["M9", 130.540, 335.895], ["M9", 130.540, 337.895], ["M9", 130.540, 339.895], ["M9", 130.540, 341.895],
  ["M9", 180.540, 327.895], ["M9", 180.540, 329.895], ["M9", 180.540, 331.895], ["M9", 180.540, 333.895], ["M9", 180.540, 335.895], ["M9", 180.540, 337.895], ["M9", 180.540, 339.895], ["M9", 180.540, 341.895],
]

# ------------------------------------------------------------------------------
# Goals of this level
# ------------------------------------------------------------------------------
# Shapes alternating at every product of a tile, held to the same 6.4 as the
# even mix: 12.8 at four MACs a tile, in proportion at two
[[goal]]
figure = "bench_alternating_macs_per_cycle"
min = 6.4

# Size of the ECO at the top: the round keeps the top of the rounding ECO
# when it meets timing on the metal ECO tile's views, so a round that sizes
# or reroutes the top fails these goals and shows.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# ==============================================================================
# ope_tile_eco.toml : sign-off configuration of the tile after the ECO
# ==============================================================================
include = "signoff/ope_tile.limits.toml"
design  = "designs/ope_tile_eco.json"
patience = 4

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
# The synthesised netlist is the patched RTL's, from the ECO stage
[files]
synth = "build/tile_eco/synth/ope_tile.v"
odb   = "build/tile_eco/final.odb"
gds   = "build/tile_eco/final.gds"

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------
# The ECO copies the new cone of the eight round_bit registers into the
# routed tile and removes the old one, so outline, ports, pins and every
# other cell and the clock tree stay as routed. The cells below are the old
# cone, removed as dead by the ECO stage (build/tile_eco/reports/eco_cells.txt
# of tile-eco-r22, on the base with spare cells). Three placement buffers of
# the old cone that release 1.3's base held are not on this base.
[frozen]
start  = "build/ope_tile/final.odb"
keep   = ["outline", "ports", "pins", "pin_order", "placement", "clock_tree"]
except = [
           "u_readout/_6940_", "u_readout/_6941_", "u_readout/_6942_", "u_readout/_6943_", "u_readout/_6944_", "u_readout/_6945_",
           "u_readout/_6946_", "u_readout/_6947_", "u_readout/_6948_", "u_readout/_6949_", "u_readout/_6950_", "u_readout/_6951_",
           "u_readout/_6953_", "u_readout/_6954_", "u_readout/_6955_", "u_readout/_6956_", "u_readout/_6957_", "u_readout/_6959_",
           "u_readout/_6960_", "u_readout/_6961_", "u_readout/_6962_", "u_readout/_6963_", "u_readout/_6964_", "u_readout/_6969_",
           "u_readout/_6970_", "u_readout/_6971_", "u_readout/_6973_", "u_readout/_6974_", "u_readout/_6975_", "u_readout/_6976_",
           "u_readout/_6977_", "u_readout/_6978_", "u_readout/_6979_", "u_readout/_6980_", "u_readout/_6981_", "u_readout/_6983_",
           "u_readout/_6986_", "u_readout/_6988_", "u_readout/_6989_", "u_readout/_6990_", "u_readout/_6991_", "u_readout/_6992_",
           "u_readout/_6993_", "u_readout/_6994_", "u_readout/_6997_", "u_readout/_6999_", "u_readout/_7000_", "u_readout/_7001_",
           "u_readout/_7002_", "u_readout/_7005_", "u_readout/_7008_", "u_readout/_7009_", "u_readout/_7010_", "u_readout/_7012_",
           "u_readout/_7013_", "u_readout/_7014_", "u_readout/_7015_", "u_readout/_7016_", "u_readout/_7017_", "u_readout/_7018_",
           "u_readout/_7022_", "u_readout/_7024_", "u_readout/_7025_", "u_readout/_7026_", "u_readout/_7027_", "u_readout/_7028_",
           "u_readout/_7029_", "u_readout/_7030_", "u_readout/_7031_", "u_readout/_7032_", "u_readout/_7033_", "u_readout/_7034_",
           "u_readout/_7035_", "u_readout/_7036_", "u_readout/_7037_", "u_readout/_7038_", "u_readout/_7039_", "u_readout/_7040_",
           "u_readout/_7043_", "u_readout/_7044_", "u_readout/_7045_", "u_readout/_7046_", "u_readout/_7047_", "u_readout/_7048_",
           "u_readout/_7049_", "u_readout/_7050_", "u_readout/_7051_", "u_readout/_7052_", "u_readout/_7053_", "u_readout/_7054_",
           "u_readout/_7055_", "u_readout/_7056_", "u_readout/_7057_", "u_readout/_7058_", "u_readout/_7059_", "u_readout/_7060_",
           "u_readout/_7061_", "u_readout/_7064_", "u_readout/_7065_", "u_readout/_7066_", "u_readout/_7067_", "u_readout/_7068_",
           "u_readout/_7069_", "u_readout/_7070_", "u_readout/_7071_", "u_readout/_7072_", "u_readout/_7073_", "u_readout/_7074_",
           "u_readout/_7075_", "u_readout/_7076_", "u_readout/_7077_", "u_readout/_7078_", "u_readout/_7079_", "u_readout/_7080_",
           "u_readout/_7081_", "u_readout/_7084_", "u_readout/_7085_", "u_readout/_7086_", "u_readout/_7087_", "u_readout/_7088_",
           "u_readout/_7089_", "u_readout/_7090_", "u_readout/_7091_", "u_readout/_7092_", "u_readout/_7093_", "u_readout/_7094_",
           "u_readout/_7095_", "u_readout/_7096_", "u_readout/_7097_", "u_readout/_7098_", "u_readout/_7099_", "u_readout/_7100_",
           "u_readout/_7101_", "u_readout/_7102_", "u_readout/_7103_", "u_readout/_7104_", "u_readout/_7107_", "u_readout/_7108_",
           "u_readout/_7111_", "u_readout/_7112_", "u_readout/_7113_", "u_readout/_7114_", "u_readout/_7115_", "u_readout/_7116_",
           "u_readout/_7117_", "u_readout/_7118_", "u_readout/_7119_", "u_readout/_7120_", "u_readout/_7121_", "u_readout/_7122_",
           "u_readout/_7123_", "u_readout/_7124_", "u_readout/_7125_", "u_readout/_7126_", "u_readout/_7127_",
]
reason = "the old round_bit cone of the readout, dead after the new cone took its registers, and swept by the ECO stage"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ope_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ope_tile_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets of the tile
# ------------------------------------------------------------------------------
# The outer edge takes the tighter cluster edge plus the top's port strip and
# buffers; the inner edge faces spine registers a short wire away.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["outer_in_*"]
input_ns  = [0.0, 0.55]

[[timing.port]]
name      = ["outer_out_*"]
output_ns = [0.0, 0.55]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["load_data[48]", "load_data[49]", "load_data[50]", "load_data[51]", "load_data[52]", "load_data[53]", "load_data[54]", "load_data[55]", "load_data[56]", "load_data[57]", "load_data[58]", "load_data[59]", "load_data[60]", "load_data[61]", "load_data[62]", "load_data[63]"]
reason = "a load lane carries the 48 data bits in 47:0 and bits 63:48 are ignored"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# ------------------------------------------------------------------------------
# Size of the ECO
# ------------------------------------------------------------------------------
# Measured on tile-eco-r7, the ECO stage on the routed tile of tile-r11:
# 570 cells added (330 gates of the new cone, 188 buffers where it taps
# routed nets, 52 fanout buffers; 158 old cells removed) and about 1,320 nets
# rerouted (592 routed nets of the tile, 570 new and 158 removed), the patch
# nets with the nets the router moved around them. The bounds leave about 5%
# for a rebuild.
[[goal]]
figure = "cells_added"
max    = 600

[[goal]]
figure = "nets_rerouted"
max    = 1400

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# The ECO copy with the symmetric saturation of eco/metal gives -32767 for
# every -32768, which the full-scale run must catch.
[[fault]]
patch = "tests/cases/symmetric_saturation_fault.patch"
build = "make eco-src"
fails = "bench:run/test=full_scale,seed=1"
